# ==========================================================================
# counts.mk
# Violation counts by layout stage, mode and corner
# ==========================================================================

# Each session times one stage database in one mode at one corner, so that
# make -j 4 runs four of them side by side.

COUNTS_DIR     ?= $(BUILD)/stage_counts
COUNTS_TABLE   ?= runs/stage_counts.rst
COUNTS_SDC_DIR ?= constraints
COUNTS_THREADS := 4
RUN            ?=
RUN_COMMIT     ?= $(shell git rev-parse --short HEAD)
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json
ROUTE_LOGS     ?= $(FLOW_DIR)
ROUTE_OVERFLOW ?= tools/route_overflow.py
ROUTES_RECORD  := $(COUNTS_DIR)/global_route.routes
ROUTES_LOG     := $(COUNTS_DIR)/global_route.log

COUNTS_STAGES  := placed clock_tree global_route routed eco final
COUNTS_MODES   := func shift
COUNTS_CORNERS := slow fast
COUNTS_FILES   := $(foreach stage,$(COUNTS_STAGES),$(foreach mode,$(COUNTS_MODES),\
                    $(foreach corner,$(COUNTS_CORNERS),$(COUNTS_DIR)/$(stage)-$(mode)-$(corner).counts)))

export COUNTS_THREADS

# Overflow after routing is read from the log of the stage that routed
# last. Before routing the session runs a trial route of its own, and the
# global_route sessions take the overflow of the repeated route.
route_log_routed = route.log
route_log_eco    = eco.log
route_log_final  = eco.log

overflow_log_global_route = $(ROUTES_LOG)

# stem word: 1 stage, 2 mode, 3 corner
stem_word = $(word $(1),$(subst -, ,$(2)))

# stage, session log
overflow_command = $(if $(route_log_$(1)),$(if $(ROUTE_LOGS),\
  $(PYTHON) $(ROUTE_OVERFLOW) $(ROUTE_LOGS)/$(route_log_$(1)) --layout-dir $(FLOW_DIR),\
  printf 'overflow=no log\noverflow_source=none\n'),$(PYTHON) $(ROUTE_OVERFLOW) $(or $(overflow_log_$(1)),$(2)))

# RUN names the table, and the sign-off report gives its last rows.
ifneq ($(filter stage-counts,$(MAKECMDGOALS)),)
ifeq ($(RUN),)
$(error RUN is not set, e.g. RUN=R08)
endif
ifeq ($(wildcard $(SIGNOFF_REPORT)),)
$(error SIGNOFF_REPORT $(SIGNOFF_REPORT) is missing)
endif
endif

# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------

# A missing stage database fails the session. It is no prerequisite, so
# that make never builds a layout stage for a report.
$(COUNTS_DIR)/%.counts: FORCE
	$(if $(LAYOUT),,$(error LAYOUT is not set))
	@mkdir -p $(COUNTS_DIR)
	@rm -f $@ $@.new $(COUNTS_DIR)/$*.session
	@test -f $(FLOW_DIR)/$(call stem_word,1,$*).odb \
	  || { echo "stage counts: $(FLOW_DIR)/$(call stem_word,1,$*).odb is missing"; exit 1; }
	STAGE=$(call stem_word,1,$*) MODE=$(call stem_word,2,$*) TIMING_CORNER=$(call stem_word,3,$*) \
	  FLOW_SDC=$(COUNTS_SDC_DIR)/$(call stem_word,2,$*).sdc COUNTS_FILE=$(COUNTS_DIR)/$*.session \
	  ROUTES_RECORD=$(ROUTES_RECORD) $(LAYOUT) flow/stage_counts.tcl > $(COUNTS_DIR)/$*.log 2>&1 \
	  || { tail -n 30 $(COUNTS_DIR)/$*.log; exit 1; }
	$(LAYOUT_LOG_CHECK) $(COUNTS_DIR)/$*.log
	$(call overflow_command,$(call stem_word,1,$*),$(COUNTS_DIR)/$*.log) > $@.new
	cat $(COUNTS_DIR)/$*.session $@.new > $@
	@rm -f $@.new $(COUNTS_DIR)/$*.session

# --------------------------------------------------------------------------
# Repeated global route
# --------------------------------------------------------------------------

# One global route of global_route.odb serves its four sessions. It loads
# the layout's own SDC, not that of a mode, because the route stage did.
$(ROUTES_RECORD): FORCE
	$(if $(LAYOUT),,$(error LAYOUT is not set))
	$(if $(FLOW_SDC),,$(error FLOW_SDC is not set))
	@mkdir -p $(COUNTS_DIR)
	@rm -f $@ $@.new $(COUNTS_DIR)/global_route_slow.spef $(COUNTS_DIR)/global_route_fast.spef
	@test -f $(FLOW_DIR)/global_route.odb \
	  || { echo "stage counts: $(FLOW_DIR)/global_route.odb is missing"; exit 1; }
	WRITE_ROUTES=$@ FLOW_SDC=$(FLOW_SDC) $(LAYOUT) flow/stage_counts.tcl > $(ROUTES_LOG) 2>&1 \
	  || { tail -n 30 $(ROUTES_LOG); exit 1; }
	$(LAYOUT_LOG_CHECK) $(ROUTES_LOG)

$(filter $(COUNTS_DIR)/global_route-%,$(COUNTS_FILES)): $(ROUTES_RECORD)

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

.PHONY: stage-counts

stage-counts: $(COUNTS_FILES)
	$(PYTHON) scripts/stage_table.py $(COUNTS_FILES) --flow-dir $(FLOW_DIR) --signoff-report $(SIGNOFF_REPORT) \
	  --run $(RUN) --commit $(RUN_COMMIT) --output $(COUNTS_TABLE)
