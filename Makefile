# tcm_bank implementation flow. Each stage is run again only when the
# content of one of its inputs has changed (flow/stamp.py).

LEVEL ?= tcm_slice
NUM_THREADS ?= 8

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

export LEVEL NUM_THREADS
export TECH_DIR := $(CURDIR)/build/tech
export BUILD_DIR := $(CURDIR)/build/$(LEVEL)

STAMP = $(PYTHON) flow/stamp.py $(BUILD_DIR)/stamps
# The thread count reaches OpenROAD through the environment (flow/common.tcl),
# so that it is not part of a stage's command and a different count reruns nothing
OPENROAD_RUN = $(OPENROAD) -no_splash -no_init -exit
OPENROAD_PYTHON = $(OPENROAD) -python -no_splash -no_init -exit

# Every stage reads the whole settings file, but is run again only when the
# sections that it reads change: settings/STAGE.tcl holds just those.
SETTINGS = $(BUILD_DIR)/settings.tcl
STAGE_SECTIONS_floorplan = design floorplan macros pdn pins regions place scan
STAGE_SECTIONS_pdn = design macros pdn place scan
STAGE_SECTIONS_scan = design place scan
STAGE_SECTIONS_place = design place scan
STAGE_SECTIONS_cts = design place scan cts macros
STAGE_SECTIONS_groute = design place scan route
STAGE_SECTIONS_route = design place scan route
STAGE_SECTIONS_eco = design place scan route eco
STAGE_SECTIONS_eco_reroute = design place scan route eco_reroute
STAGE_SECTIONS_eco_vt = design place scan eco_vt
STAGE_SECTIONS_eco_fix = design place scan route eco eco_fix
STAGE_SECTIONS_eco_trim = design place scan eco eco_trim
STAGE_SECTIONS_eco_close = design place scan eco eco_close
STAGE_SECTIONS_eco_taps = design place scan route eco_taps
STAGE_SECTIONS_eco_drivers = design place scan route eco_drivers
STAGE_SECTIONS_final = design place scan eco
STAGE_SECTIONS_report = design place scan
STAGE_SECTIONS_views = design place scan views
STAGES = floorplan pdn scan place cts groute route eco eco_reroute eco_vt eco_fix eco_trim eco_close eco_taps eco_drivers final report views
stage_settings = $(BUILD_DIR)/settings/$(1).tcl
RTL = $(shell $(PYTHON) flow/settings.py $(LEVEL) get design.rtl_files)
SDC_FUNC = $(shell $(PYTHON) flow/settings.py $(LEVEL) get design.sdc_func)
SDC_SHIFT = $(shell $(PYTHON) flow/settings.py $(LEVEL) get design.sdc_shift)
TECH_KIT = $(TECH_DIR)/tech.json $(TECH_DIR)/tech.tcl
TECH_TIMING = $(TECH_DIR)/rc.tcl $(TECH_DIR)/margins.tcl $(TECH_DIR)/margins.json
TECH = $(TECH_KIT) $(TECH_TIMING)

# The top is built on its partition's views, which the partition's own
# build writes first, and has floorplan and grid scripts of its own.
ifeq ($(LEVEL),tcm_bank)
PARTITION = tcm_slice
PARTITION_VIEWS = $(foreach suffix,.lef _SS.lib _TT.lib _FF.lib,$(CURDIR)/build/$(PARTITION)/views/$(PARTITION)$(suffix))
PARTITION_LAYOUT = $(CURDIR)/build/$(PARTITION)/views/$(PARTITION).lef $(CURDIR)/build/$(PARTITION)/final.gds
FLOORPLAN_PY = flow/floorplan_top.py
PDN_TCL = flow/pdn_top.tcl
CTS_TCL = flow/cts_top.tcl
SCAN_REPAIR = flow/scan_repair.tcl
else
FLOORPLAN_PY = flow/floorplan.py
PDN_TCL = flow/pdn.tcl
CTS_TCL = flow/cts.tcl
endif
# inputs of every OpenROAD stage; floorplan, grid and scan use no estimates or margins
COMMON_KIT = flow/common.tcl $(TECH_KIT) $(PARTITION_VIEWS)
COMMON = $(COMMON_KIT) $(TECH_TIMING)

# the stage whose database a partition's views are written from
VIEWS_STAGE ?= place
VIEWS = $(foreach suffix,.lef _SS.lib _TT.lib _FF.lib,$(BUILD_DIR)/views/$(LEVEL)$(suffix))

.PHONY: all tech settings synth floorplan pdn scan place cts groute route eco eco_reroute eco_vt eco_fix eco_trim eco_close eco_taps eco_drivers final gds report check views partition-views signoff clean clean-level
all: report check

# technology set-up, common to every level
tech:
	@$(STAMP)/tech --in flow/tech.py $(FLOW_HOME)/platforms/asap7/config.mk \
	  $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  --out $(TECH) -- $(PYTHON) flow/tech.py --out $(TECH_DIR)

# synthesis reads only its own sections, so that floorplan changes leave it alone
settings:
	@$(PYTHON) flow/settings.py $(LEVEL) tcl $(SETTINGS)
	@$(PYTHON) flow/settings.py $(LEVEL) tcl $(BUILD_DIR)/settings_synth.tcl design synth
	@$(foreach stage,$(STAGES),$(PYTHON) flow/settings.py $(LEVEL) tcl $(call stage_settings,$(stage)) $(STAGE_SECTIONS_$(stage)) && ) true

synth: tech settings $(if $(PARTITION),partition-views)
	@$(STAMP)/synth --in flow/synth.tcl flow/abc_delay.script $(BUILD_DIR)/settings_synth.tcl $(TECH_KIT) $(RTL) \
	  $(PARTITION_VIEWS) \
	  --out $(BUILD_DIR)/synth.v $(BUILD_DIR)/synth_bus.v --log $(BUILD_DIR)/logs/synth.log \
	  -- $(YOSYS) -q -c flow/synth.tcl

floorplan: synth
	@$(STAMP)/floorplan --in flow/floorplan.tcl $(FLOORPLAN_PY) flow/finish_floorplan.tcl $(COMMON_KIT) $(call stage_settings,floorplan) \
	  $(SDC_FUNC) $(BUILD_DIR)/synth.v \
	  --out $(BUILD_DIR)/floorplan.odb --log $(BUILD_DIR)/logs/floorplan.log \
	  -- sh -c '$(OPENROAD_RUN) flow/floorplan.tcl && \
	    $(OPENROAD_PYTHON) $(FLOORPLAN_PY) && \
	    $(OPENROAD_RUN) flow/finish_floorplan.tcl'

pdn: floorplan
	@$(STAMP)/pdn --in $(PDN_TCL) $(COMMON_KIT) $(call stage_settings,pdn) $(BUILD_DIR)/floorplan.odb \
	  --out $(BUILD_DIR)/pdn.odb --log $(BUILD_DIR)/logs/pdn.log \
	  -- $(OPENROAD_RUN) $(PDN_TCL)

scan: pdn
	@$(STAMP)/scan --in flow/scan.py $(COMMON_KIT) $(call stage_settings,scan) $(BUILD_DIR)/pdn.odb \
	  --out $(BUILD_DIR)/scan.odb --log $(BUILD_DIR)/logs/scan.log \
	  -- $(OPENROAD_PYTHON) flow/scan.py

place: scan
	@$(STAMP)/place --in flow/place.tcl $(COMMON) $(call stage_settings,place) $(SDC_FUNC) $(BUILD_DIR)/scan.odb \
	  --out $(BUILD_DIR)/place.odb --log $(BUILD_DIR)/logs/place.log \
	  -- $(OPENROAD_RUN) flow/place.tcl

# Each stage after placement ends with its layout summary and picture
LAYOUT_REPORT = QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) -gui flow/report_layout.tcl

# Scan chains are stitched between the tree and its repair, leaf by leaf
cts: place
	@$(STAMP)/cts --in $(CTS_TCL) flow/stitch.py $(SCAN_REPAIR) flow/cts_repair.tcl flow/report_layout.tcl $(COMMON) $(call stage_settings,cts) \
	  $(SDC_FUNC) $(BUILD_DIR)/place.odb \
	  --out $(BUILD_DIR)/cts.odb $(BUILD_DIR)/reports/$(LEVEL)_cts.png --log $(BUILD_DIR)/logs/cts.log \
	  -- sh -c '$(OPENROAD_RUN) $(CTS_TCL) && $(OPENROAD_PYTHON) flow/stitch.py && \
	    $(if $(SCAN_REPAIR),$(OPENROAD_RUN) $(SCAN_REPAIR) && )$(OPENROAD_RUN) flow/cts_repair.tcl && STAGE=cts $(LAYOUT_REPORT)'

groute: cts
	@$(STAMP)/groute --in flow/groute.tcl flow/report_layout.tcl $(COMMON) $(call stage_settings,groute) $(SDC_FUNC) $(BUILD_DIR)/cts.odb \
	  --out $(BUILD_DIR)/groute.odb $(BUILD_DIR)/reports/$(LEVEL)_groute.png \
	  $(BUILD_DIR)/reports/$(LEVEL)_groute_congestion.png --log $(BUILD_DIR)/logs/groute.log \
	  -- sh -c 'QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) -gui flow/groute.tcl && STAGE=groute $(LAYOUT_REPORT)'

route: groute
	@$(STAMP)/route --in flow/route.tcl flow/report_layout.tcl $(COMMON) $(call stage_settings,route) $(SDC_FUNC) $(BUILD_DIR)/groute.odb \
	  --out $(BUILD_DIR)/route.odb $(BUILD_DIR)/reports/$(LEVEL)_route.png --log $(BUILD_DIR)/logs/route.log \
	  -- sh -c '$(OPENROAD_RUN) flow/route.tcl && STAGE=route $(LAYOUT_REPORT)'

# Repair on the routed database's extraction, then detailed routing of the
# changed nets only. The extraction runs in a session of its own, since it
# rewrites the wires that it measures.
ECO_LEVELS = tcm_slice tcm_bank
# levels whose chain ends with the last, incremental ECO (flow/eco_fix.tcl)
# and its Vt swaps (flow/eco_trim.tcl). The slice's routes every net again
# ([eco_fix] reroute_all), since routing its changed nets among the kept
# wires did not converge (runs/022_bank_clock_balance.rst).
ECO_FIX_LEVELS = tcm_bank tcm_slice
# levels whose eco_trim routes every net again ([eco_trim] reroute_all), and
# whose chain ends with Vt swaps on its extraction (flow/eco_close.tcl)
ECO_CLOSE_LEVELS = tcm_slice
# levels whose chain ends with their south tap inputs' first loads moved onto
# their ports' columns and only those nets routed again (flow/eco_taps.tcl).
# None yet: on the top its incremental global route of the 2,168 nets ran
# for over 40 min without finishing (runs/030_tap_columns.rst), and no build
# has been signed off with it.
ECO_TAPS_LEVELS =
# levels whose chain ends with stronger drivers for the nets over the slew
# limit and a driver of its own for each partition clock pin, only those
# nets routed again (flow/eco_drivers.tcl)
ECO_DRIVERS_LEVELS =
FINAL_FROM = $(if $(filter $(LEVEL),$(ECO_DRIVERS_LEVELS)),eco_drivers,$(if $(filter $(LEVEL),$(ECO_TAPS_LEVELS)),eco_taps,$(if $(filter $(LEVEL),$(ECO_CLOSE_LEVELS)),eco_close,$(if $(filter $(LEVEL),$(ECO_FIX_LEVELS)),eco_trim,$(if $(filter $(LEVEL),$(ECO_LEVELS)),eco_vt,route)))))

eco: route
	@$(STAMP)/eco --in flow/extract.tcl flow/eco.tcl $(COMMON) $(call stage_settings,eco) $(SDC_FUNC) $(BUILD_DIR)/route.odb \
	  --out $(BUILD_DIR)/eco.odb --log $(BUILD_DIR)/logs/eco.log \
	  -- sh -c 'STAGE=route $(OPENROAD_RUN) flow/extract.tcl && $(OPENROAD_RUN) flow/eco.tcl'

# levels whose south tap inputs are routed again on their ports' tracks
# after the timing ECO, with every other net (flow/eco_reroute.tcl), ahead of
# the Vt ECO. None: at the top its detailed router did not converge, with or
# without the tracks between the ports closed (runs/030_tap_columns.rst).
ECO_REROUTE_LEVELS =
ECO_VT_FROM = $(if $(filter $(LEVEL),$(ECO_REROUTE_LEVELS)),eco_reroute,eco)

eco_reroute: eco
	@$(STAMP)/eco_reroute --in flow/extract.tcl flow/eco_reroute.tcl $(COMMON) $(call stage_settings,eco_reroute) $(SDC_FUNC) $(BUILD_DIR)/eco.odb \
	  --out $(BUILD_DIR)/eco_reroute.odb --log $(BUILD_DIR)/logs/eco_reroute.log \
	  -- sh -c 'STAGE=eco $(OPENROAD_RUN) flow/extract.tcl && $(OPENROAD_RUN) flow/eco_reroute.tcl'

# Setup ECO without new wires: faster Vt of the same footprint on the
# failing paths of the ECO's routed database, timed on its own extraction
eco_vt: $(ECO_VT_FROM)
	@$(STAMP)/eco_vt --in flow/extract.tcl flow/eco_vt.tcl $(COMMON) $(call stage_settings,eco_vt) $(SDC_FUNC) $(BUILD_DIR)/$(ECO_VT_FROM).odb \
	  --out $(BUILD_DIR)/eco_vt.odb --log $(BUILD_DIR)/logs/eco_vt.log \
	  -- sh -c 'STAGE=$(ECO_VT_FROM) $(OPENROAD_RUN) flow/extract.tcl && ECO_VT_FROM=$(ECO_VT_FROM) $(OPENROAD_RUN) flow/eco_vt.tcl'

# Last slew and hold misses on the Vt ECO's database, fixed with a few cells;
# only the nets that they touch are routed again
eco_fix: eco_vt
	@$(STAMP)/eco_fix --in flow/extract.tcl flow/eco_fix.tcl flow/eco_route.tcl $(COMMON) $(call stage_settings,eco_fix) $(SDC_FUNC) $(BUILD_DIR)/eco_vt.odb \
	  --out $(BUILD_DIR)/eco_fix.odb --log $(BUILD_DIR)/logs/eco_fix.log \
	  -- sh -c 'STAGE=eco_vt $(OPENROAD_RUN) flow/extract.tcl && $(OPENROAD_RUN) flow/eco_fix.tcl'

# Vt swaps both ways on the last ECO's routed database, no wire moved
eco_trim: eco_fix
	@$(STAMP)/eco_trim --in flow/extract.tcl flow/eco_trim.tcl flow/eco_route.tcl $(COMMON) $(call stage_settings,eco_trim) $(SDC_FUNC) $(BUILD_DIR)/eco_fix.odb \
	  --out $(BUILD_DIR)/eco_trim.odb --log $(BUILD_DIR)/logs/eco_trim.log \
	  -- sh -c 'STAGE=eco_fix $(OPENROAD_RUN) flow/extract.tcl && $(OPENROAD_RUN) flow/eco_trim.tcl'

# Vt swaps on eco_trim's extraction, no wire moved
eco_close: eco_trim
	@$(STAMP)/eco_close --in flow/extract.tcl flow/eco_close.tcl $(COMMON) $(call stage_settings,eco_close) $(SDC_FUNC) $(BUILD_DIR)/eco_trim.odb \
	  --out $(BUILD_DIR)/eco_close.odb --log $(BUILD_DIR)/logs/eco_close.log \
	  -- sh -c 'STAGE=eco_trim $(OPENROAD_RUN) flow/extract.tcl && $(OPENROAD_RUN) flow/eco_close.tcl'

# the south tap inputs' first loads onto their ports' columns, their nets
# routed again among the kept wires
eco_taps: eco_trim
	@$(STAMP)/eco_taps --in flow/eco_taps.tcl flow/tap_columns.tcl flow/eco_route.tcl $(COMMON) $(call stage_settings,eco_taps) $(BUILD_DIR)/eco_trim.odb \
	  --out $(BUILD_DIR)/eco_taps.odb --log $(BUILD_DIR)/logs/eco_taps.log \
	  -- $(OPENROAD_RUN) flow/eco_taps.tcl

# stronger drivers and the partitions' own clock drivers, their nets routed
# again among the kept wires
eco_drivers: eco_trim
	@$(STAMP)/eco_drivers --in flow/extract.tcl flow/eco_drivers.tcl flow/weak_drivers.tcl flow/eco_route.tcl $(COMMON) \
	  $(call stage_settings,eco_drivers) $(SDC_FUNC) $(BUILD_DIR)/eco_trim.odb \
	  --out $(BUILD_DIR)/eco_drivers.odb --log $(BUILD_DIR)/logs/eco_drivers.log \
	  -- sh -c 'STAGE=eco_trim $(OPENROAD_RUN) flow/extract.tcl && $(OPENROAD_RUN) flow/eco_drivers.tcl'

final: $(FINAL_FROM)
	@$(STAMP)/final --in flow/finish.tcl $(COMMON) $(call stage_settings,final) $(SDC_FUNC) $(BUILD_DIR)/$(FINAL_FROM).odb \
	  --out $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef \
	  --log $(BUILD_DIR)/logs/final.log \
	  -- env FINAL_FROM=$(FINAL_FROM) $(OPENROAD_RUN) flow/finish.tcl

# fake macros have no layout and stay empty cells in the stream
gds: final
	@$(STAMP)/gds --in flow/stream_gds.py $(TECH_KIT) $(BUILD_DIR)/final.def $(PARTITION_LAYOUT) \
	  --out $(BUILD_DIR)/final.gds --log $(BUILD_DIR)/logs/gds.log \
	  -- $(PYTHON_EXE) flow/stream_gds.py $(TECH_DIR)/tech.json $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds \
	  $(PARTITION_LAYOUT)

report: place
	@$(STAMP)/report --in flow/report.tcl flow/report_layout.tcl $(COMMON) $(call stage_settings,report) $(SDC_FUNC) $(SDC_SHIFT) \
	  $(BUILD_DIR)/place.odb \
	  --out $(BUILD_DIR)/reports/place_func.summary.txt $(BUILD_DIR)/reports/place_shift.summary.txt \
	  $(BUILD_DIR)/reports/place_layout.txt $(BUILD_DIR)/reports/$(LEVEL)_place.png \
	  --log $(BUILD_DIR)/logs/report.log \
	  -- sh -c 'MODE=func STAGE=place $(OPENROAD_RUN) flow/report.tcl && \
	    MODE=shift STAGE=place $(OPENROAD_RUN) flow/report.tcl && \
	    STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) -gui flow/report_layout.tcl'

# Abstract and Liberty of a partition, each corner in a session of its own,
# since with several corners loaded every view gets the slow clock-to-output
views: $(VIEWS_STAGE)
	@$(STAMP)/views --in flow/views.tcl $(COMMON) $(call stage_settings,views) $(SDC_FUNC) $(BUILD_DIR)/$(VIEWS_STAGE).odb \
	  --out $(VIEWS) --log $(BUILD_DIR)/logs/views.log \
	  -- sh -c 'for corner in ss tt ff; do \
	    CORNER=$$corner STAGE=$(VIEWS_STAGE) $(OPENROAD_RUN) flow/views.tcl || exit 1; done'

partition-views:
	@$(MAKE) --no-print-directory LEVEL=$(PARTITION) views

# floorplan and scan targets of the placed design; always run
check: report
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(LEVEL) $(BUILD_DIR)/place.odb
	$(OPENROAD_PYTHON) scripts/check_flow.py $(LEVEL) $(BUILD_DIR)

# every level to GDS, the sign-off command on each and the own checks
signoff:
	NUM_THREADS=$(NUM_THREADS) scripts/signoff.sh

clean-level:
	rm -rf $(BUILD_DIR)

clean:
	rm -rf build/tech build/tcm_slice build/tcm_bank
include flow/handoff.mk
