# Hand-off views for chip integration, written into build/LEVEL/handoff from
# the final database of one build. Without LEVEL, make handoff does both
# levels, the partition first.

HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_LIBERTY = $(foreach corner,SS TT FF,$(HANDOFF_DIR)/$(LEVEL)_$(corner).lib)
HANDOFF_SDC = $(HANDOFF_DIR)/$(LEVEL)_func.sdc $(HANDOFF_DIR)/$(LEVEL)_shift.sdc
RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
STA ?= sta
STA_RUN = $(STA) -no_splash -exit -threads $(NUM_THREADS)

# The level's stages run first, with the partition's views from its final
# database, as make signoff builds them. BUILD_FIRST=0 takes the build as
# it stands.
BUILD_FIRST ?= 1

.PHONY: handoff handoff-build handoff-layout handoff-views handoff-spef handoff-sdc handoff-check

ifeq ($(origin LEVEL),file)
handoff:
	@$(MAKE) --no-print-directory LEVEL=tcm_slice handoff
	@$(MAKE) --no-print-directory LEVEL=tcm_bank handoff
else
handoff: handoff-layout handoff-views handoff-spef handoff-sdc
	@ls -l $(HANDOFF_DIR)
endif

# A partition hands off the views that its parent was built on
handoff-build: settings
ifeq ($(BUILD_FIRST),1)
	@$(MAKE) --no-print-directory VIEWS_STAGE=final gds $(if $(PARTITION),,views)
endif

# The stream keeps the kit's fake SRAMs as empty cells (flow/stream_gds.py)
handoff-layout: handoff-build
	@$(STAMP)/handoff_layout --in $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.v \
	  --out $(HANDOFF_DIR)/$(LEVEL).gds $(HANDOFF_DIR)/$(LEVEL).v \
	  -- sh -c 'mkdir -p $(HANDOFF_DIR) && cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/$(LEVEL).gds && \
	    cp $(BUILD_DIR)/final.v $(HANDOFF_DIR)/$(LEVEL).v'

# write_timing_model gives the supply pins as plain inputs, which
# flow/liberty_supplies.py turns into the abstract's pg_pins
ifeq ($(PARTITION),)
handoff-views: handoff-build
	@$(STAMP)/handoff_views --in flow/liberty_supplies.py $(VIEWS) \
	  --out $(HANDOFF_DIR)/$(LEVEL).lef $(HANDOFF_LIBERTY) --log $(BUILD_DIR)/logs/handoff_views.log \
	  -- sh -c 'mkdir -p $(HANDOFF_DIR) && cp $(BUILD_DIR)/views/$(LEVEL).lef $(HANDOFF_DIR)/ && \
	    for corner in SS TT FF; do $(PYTHON) flow/liberty_supplies.py $(HANDOFF_DIR)/$(LEVEL).lef \
	      $(BUILD_DIR)/views/$(LEVEL)_$$corner.lib $(HANDOFF_DIR)/$(LEVEL)_$$corner.lib || exit 1; done'
else
handoff-views: handoff-build
	@$(STAMP)/handoff_abstract --in flow/handoff_abstract.tcl $(COMMON) $(BUILD_DIR)/final.odb \
	  --out $(HANDOFF_DIR)/$(LEVEL).lef --log $(BUILD_DIR)/logs/handoff_abstract.log \
	  -- $(OPENROAD_RUN) flow/handoff_abstract.tcl
	@$(STAMP)/handoff_liberty --in flow/handoff_timing.tcl flow/liberty_supplies.py $(COMMON) $(SDC_FUNC) \
	  $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(HANDOFF_DIR)/$(LEVEL).lef \
	  --out $(HANDOFF_LIBERTY) --log $(BUILD_DIR)/logs/handoff_liberty.log \
	  -- sh -c 'for corner in ss tt ff; do CORNER=$$corner $(OPENROAD_RUN) flow/handoff_timing.tcl || exit 1; done && \
	    for corner in SS TT FF; do $(PYTHON) flow/liberty_supplies.py $(HANDOFF_DIR)/$(LEVEL).lef \
	      $(BUILD_DIR)/models/$(LEVEL)_$$corner.lib $(HANDOFF_DIR)/$(LEVEL)_$$corner.lib || exit 1; done'
endif

# The kit's extraction rules hold one process corner, which the final
# stage extracted, so there is one SPEF. The stage stops if the rules
# ever hold more.
handoff-spef: handoff-build
	@$(STAMP)/handoff_spef --in $(RCX_RULES) $(BUILD_DIR)/final.spef \
	  --out $(HANDOFF_DIR)/$(LEVEL).spef \
	  -- sh -c 'corners=$$(grep -c "^DensityModel" $(RCX_RULES)); \
	    if [ "$$corners" -ne 1 ]; then echo "handoff: $(RCX_RULES) holds $$corners extraction corners"; exit 1; fi; \
	    mkdir -p $(HANDOFF_DIR) && cp $(BUILD_DIR)/final.spef $(HANDOFF_DIR)/$(LEVEL).spef'

handoff-sdc: handoff-build
	@$(STAMP)/handoff_sdc --in flow/handoff_sdc.tcl $(COMMON) $(SDC_FUNC) $(SDC_SHIFT) \
	  $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef \
	  --out $(HANDOFF_SDC) --log $(BUILD_DIR)/logs/handoff_sdc.log \
	  -- sh -c 'for mode in func shift; do MODE=$$mode $(OPENROAD_RUN) flow/handoff_sdc.tcl || exit 1; done'

# Both levels' views read back as the chip and a block-level timing run
# will read them; always run
handoff-check:
	$(PYTHON) scripts/read_gds.py $(TECH_DIR)/tech.json $(CURDIR)/build tcm_slice tcm_bank
	$(OPENROAD_RUN) scripts/read_views.tcl
	$(STA_RUN) scripts/read_views.tcl
	for level in tcm_slice tcm_bank; do for mode in func shift; do \
	  LEVEL=$$level MODE=$$mode $(STA_RUN) scripts/read_block.tcl || exit 1; done; done
