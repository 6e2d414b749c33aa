# make targets of the flat timing of sch_top, included by the root Makefile

FLAT_WORK ?= build/flat_timing
FLAT_CPUS ?= 14
FLAT_TOP_RESULTS ?= build/sch_top/results/asap7/sch_top/eco
FLAT_TILE_RESULTS ?= build/sch_tile/results/asap7/sch_tile/eco
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
# FLAT_TOP_SPEF=none times the top's nets without parasitics.
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(FLAT_TILE_RESULTS)/6_final.spef
FLAT_TILES ?= $(addprefix u_tile,0 1 2 3 4 5 6 7)
FLAT_PATHS ?= 5
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(filter-out none,$(FLAT_TOP_SPEF)) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)

# one session for each mode and corner
# A session on the tile's estimated parasitics held about 8.4 GB, which bounds
# how many run at once.
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)-,$(FLAT_CORNERS)))
flat_mode = $(word 1,$(subst -, ,$*))
flat_corner = $(word 2,$(subst -, ,$*))

# libraries of the top's flow, slow at SS and fast at FF
FLAT_VT = $(patsubst %VT,%,$(shell sed -n 's/^export ASAP7_USE_VT = //p' flow/sch_top/config.mk))
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_libs = $(foreach vt,$(FLAT_VT),$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)) $(FLAT_LIB_DIR)/fakeregfile_32x46.lib
FLAT_LIBS_slow = $(call flat_libs,SS)
FLAT_LIBS_fast = $(call flat_libs,FF)

.PHONY: flat-timing flat-timing-verdict $(addprefix flat-timing-,$(FLAT_SESSIONS))
flat-timing: $(FLAT_WORK)/summary.txt
$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%: $(FLAT_WORK)/%.rpt

# This rule names a missing input, which make would otherwise report as a
# session report without a rule.
$(FLAT_INPUTS):
	@echo 'flat timing: cannot read $@' >&2; exit 1

# The settings file changes when another netlist, SPEF or variant is named.
$(FLAT_WORK)/settings: FORCE
	@mkdir -p $(@D)
	@echo '$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_TILES) $(FLAT_PATHS) $(FLAT_VT)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLAT_WORK)/%.rpt $(FLAT_WORK)/%.figures: flow/flat_timing.tcl constraints/sch_top_func.sdc \
		constraints/sch_top_shift.sdc $(FLAT_INPUTS) $(FLAT_WORK)/settings
	@rm -f $(FLAT_WORK)/$*.rpt $(FLAT_WORK)/$*.rpt.tmp $(FLAT_WORK)/$*.figures
	FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) FLAT_LIBS='$(FLAT_LIBS_$(flat_corner))' \
	FLAT_SDC=constraints/sch_top_$(flat_mode).sdc FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	FLAT_TILES='$(FLAT_TILES)' FLAT_PATHS=$(FLAT_PATHS) \
	FLAT_REPORT=$(FLAT_WORK)/$*.rpt FLAT_FIGURES=$(FLAT_WORK)/$*.figures \
	taskset -c $(FLAT_CPUS) sta -no_init -no_splash -threads 1 -exit flow/flat_timing.tcl \
		> $(FLAT_WORK)/$*.log 2>&1 \
		|| { tail -n 25 $(FLAT_WORK)/$*.log; rm -f $(FLAT_WORK)/$*.rpt $(FLAT_WORK)/$*.figures; exit 1; }

$(FLAT_WORK)/summary.txt: $(FLAT_SESSIONS:%=$(FLAT_WORK)/%.figures)
	{ echo 'Flat timing of sch_top with its tiles, times in ps, from'; \
	  echo '  top netlist $(FLAT_TOP_NETLIST), top SPEF $(FLAT_TOP_SPEF)'; \
	  echo '  tile netlist $(FLAT_TILE_NETLIST), tile SPEF $(FLAT_TILE_SPEF)'; \
	  echo; \
	  printf '%-6s %-6s %12s %12s %12s %12s %16s %15s\n' mode corner setup_wns_ps setup_tns_ps \
	    hold_wns_ps hold_tns_ps setup_violations hold_violations; \
	  cat $^; } > $@.tmp
	mv $@.tmp $@

# verdict
# Every session must give its row, and a violating endpoint in any of them
# fails the flat timing.
flat-timing-verdict: $(FLAT_WORK)/summary.txt
	@awk -v sessions=$(words $(FLAT_SESSIONS)) ' \
		/^mode / { table = 1; next } \
		!table || !NF { next } \
		NF != 8 || $$7 !~ /^[0-9]+$$/ || $$8 !~ /^[0-9]+$$/ { print "flat timing: cannot read: " $$0; bad = 1; next } \
		{ rows++ } \
		$$7 + $$8 > 0 { print "flat timing: " $$1 " at " $$2 ", " $$7 " setup and " $$8 " hold violations"; bad = 1 } \
		END { \
			if (rows != sessions) { print "flat timing: " rows + 0 " of " sessions " sessions reported"; bad = 1 } \
			print bad ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"; exit bad \
		}' $<
