FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 10
export TMPDIR = /tmp

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DEFAULT_GOAL = all
.PHONY: all FORCE

hash := \#
TOOLS = $(shell yosys -V) $(shell openroad -version)

# The platform's list is replaced on make's command line because the platform
# sets it unconditionally. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# A stage's key is the hash of its inputs' contents and of the settings from
# the top of its configuration down to the given section. The key file is
# rewritten only when the hash changes, so a fresh checkout reruns nothing.
define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); sed -n '1,/^$(hash) $(3)$$/p' $(2); echo '$(TOOLS) $(4)'; } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# tile
TILE_WORK = build/sch_tile
TILE_CONFIG = flow/sch_tile/config.mk
TILE_RESULTS = $(TILE_WORK)/results/asap7/sch_tile/base
TILE_KEYS = $(TILE_WORK)/keys
TILE_VIEWS = $(TILE_WORK)/views
# The tile's compare levels close only in LVT at SS, so RVT is kept out of
# mapping and repair; its library is still read for the RTL's clock gate.
TILE_DONT_USE = $(DONT_USE) *_ASAP7_75t_R
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(TILE_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_RTL = $(wildcard rtl/tile/* rtl/common/*) $(VERILOG_FILES)
# Reports and views have keys of their own and are kept out of the stages'.
TILE_LIBRARY = $(filter-out flow/lib/report.tcl flow/lib/views.tcl flow/lib/eco_route.tcl flow/lib/extract.tcl,$(wildcard flow/lib/*.tcl)) flow/sch_tile/setup.tcl

.PHONY: tile tile-synth tile-floorplan tile-lef tile-gpl tile-place tile-views tile-check tile-cts \
	tile-grt tile-route tile-final tile-gds tile-eco tile-gpl-path tile-check-run test-check-floorplan
all: tile
tile: tile-place tile-views tile-check
tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-lef: $(TILE_VIEWS)/sch_tile.lef
tile-gpl: $(TILE_RESULTS)/3_3_place_gp.odb
tile-place: $(TILE_RESULTS)/3_place.odb $(TILE_WORK)/reports/placed.rpt
tile-cts: $(TILE_RESULTS)/4_cts.odb $(TILE_WORK)/reports/cts.rpt
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.odb $(TILE_WORK)/reports/final.rpt
tile-gds: $(TILE_RESULTS)/6_final.gds
tile-views: $(TILE_VIEWS)/sch_tile.lef $(TILE_VIEWS)/sch_tile_slow.lib $(TILE_VIEWS)/sch_tile_typical.lib \
	$(TILE_VIEWS)/sch_tile_fast.lib
tile-check: $(TILE_WORK)/reports/floorplan_check.log

$(TILE_KEYS)/synth.key: FORCE
	$(call stage_key,$(TILE_RTL) flow/sch_tile/flow.sdc constraints/sch_tile_func.sdc,$(TILE_CONFIG),timing corners and parasitics,$(TILE_DONT_USE))

$(TILE_KEYS)/floorplan.key: FORCE
	$(call stage_key,$(TILE_LIBRARY) flow/sch_tile/floorplan.tcl flow/sch_tile/pdn.tcl,$(TILE_CONFIG),placement and scan,$(TILE_DONT_USE))

$(TILE_KEYS)/place.key: FORCE
	$(call stage_key,$(TILE_LIBRARY) flow/sch_tile/place.tcl flow/sch_tile/place_repair.tcl,$(TILE_CONFIG),clock tree,$(TILE_DONT_USE))

$(TILE_KEYS)/cts.key: FORCE
	$(call stage_key,$(TILE_LIBRARY) flow/sch_tile/cts_pre.tcl flow/sch_tile/cts.tcl,$(TILE_CONFIG),global route,$(TILE_DONT_USE))

$(TILE_KEYS)/grt.key: FORCE
	$(call stage_key,$(TILE_LIBRARY),$(TILE_CONFIG),detailed route,$(TILE_DONT_USE))

$(TILE_KEYS)/route.key: FORCE
	$(call stage_key,flow/sch_tile/fill.tcl,$(TILE_CONFIG),final,$(TILE_DONT_USE))

$(TILE_KEYS)/final.key: FORCE
	$(call stage_key,$(TILE_LIBRARY),$(TILE_CONFIG),end,$(TILE_DONT_USE))

$(TILE_KEYS)/report.key: FORCE
	$(call stage_key,flow/lib/report.tcl,$(TILE_CONFIG),end)

$(TILE_KEYS)/check.key: FORCE
	$(call stage_key,flow/check_floorplan.tcl flow/lib/scan.tcl signoff/sch_tile.limits.toml,$(TILE_CONFIG),end)

$(TILE_KEYS)/views.key: FORCE
	$(call stage_key,flow/lib/views.tcl flow/lib/parasitics.tcl constraints/sch_tile_func.sdc,$(TILE_CONFIG),end,$(TILE_TIMED_PORTS))

$(TILE_RESULTS)/1_synth.odb: $(TILE_KEYS)/synth.key
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_KEYS)/floorplan.key
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_KEYS)/place.key
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_KEYS)/cts.key
	$(TILE_ORFS) do-cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_KEYS)/grt.key
	$(TILE_ORFS) do-5_1_grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb $(TILE_KEYS)/route.key
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final stage writes the database, the DEF and the netlist ahead of
# extraction, and the SPEF that the final report and the views read.
$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb $(TILE_KEYS)/final.key
	$(TILE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(TILE_ORFS) do-gds

$(TILE_WORK)/reports/placed.rpt: $(TILE_RESULTS)/3_place.odb $(TILE_KEYS)/report.key
	@mkdir -p $(@D)
	$(TILE_ORFS) run RUN_SCRIPT=flow/lib/report.tcl RUN_LOG_NAME_STEM=placed_report \
		REPORT_DB=3_place.odb REPORT_SDC=3_place.sdc REPORT_FILE=$@

$(TILE_WORK)/reports/cts.rpt: $(TILE_RESULTS)/4_cts.odb $(TILE_KEYS)/report.key
	@mkdir -p $(@D)
	$(TILE_ORFS) run RUN_SCRIPT=flow/lib/report.tcl RUN_LOG_NAME_STEM=cts_report \
		REPORT_DB=4_cts.odb REPORT_SDC=4_cts.sdc REPORT_FILE=$@

$(TILE_WORK)/reports/final.rpt: $(TILE_RESULTS)/6_final.odb $(TILE_KEYS)/report.key
	@mkdir -p $(@D)
	$(TILE_ORFS) run RUN_SCRIPT=flow/lib/report.tcl RUN_LOG_NAME_STEM=final_report \
		REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc REPORT_SPEF=$(TILE_RESULTS)/6_final.spef REPORT_FILE=$@

$(TILE_WORK)/reports/floorplan_check.log: $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_KEYS)/check.key
	@mkdir -p $(@D)
	$(TILE_ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_check \
		CHECK_DB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_FLOORPLAN_DB=$(TILE_RESULTS)/2_floorplan.odb > $@.tmp
	@# the flow's run target hides the script's exit status behind tee
	grep -q '^floorplan check: [0-9]* passed, 0 failed' $@.tmp
	mv $@.tmp $@

# The tile's final results are those of the routed ECO (flow variant eco).
# The views follow its final database once it exists, with its extracted
# parasitics. Before that, the LEF comes from the floorplan, where the
# outline, pins and supply pins are fixed, and the Liberty views from the
# database after the clock tree, or the placed one, whose ideal clock gives
# the top no insertion delay to balance against.
TILE_ECO_RESULTS = $(TILE_WORK)/results/asap7/sch_tile/eco
TILE_FINAL = $(wildcard $(TILE_ECO_RESULTS)/6_final.odb)
TILE_TREE = $(wildcard $(TILE_RESULTS)/4_cts.odb)
TILE_VIEW_RESULTS = $(if $(TILE_FINAL),$(TILE_ECO_RESULTS),$(TILE_RESULTS))
TILE_VIEW_VARIANT = $(if $(TILE_FINAL),FLOW_VARIANT=eco)
TILE_LEF_DB = $(if $(TILE_FINAL),6_final.odb,2_floorplan.odb)
TILE_LIB_DB = $(if $(TILE_FINAL),6_final.odb,$(if $(TILE_TREE),4_cts.odb,3_place.odb))
TILE_VIEW_SPEF = $(if $(TILE_FINAL),VIEW_SPEF=$(TILE_ECO_RESULTS)/6_final.spef)

$(TILE_VIEWS)/sch_tile.lef: $(TILE_VIEW_RESULTS)/$(TILE_LEF_DB) $(TILE_KEYS)/views.key
	@mkdir -p $(@D)
	$(TILE_ORFS) $(TILE_VIEW_VARIANT) run RUN_SCRIPT=flow/lib/views.tcl RUN_LOG_NAME_STEM=views_lef \
		VIEW_DB=$(TILE_LEF_DB) VIEW_LEF=$@

# The top times both of its modes through one Liberty view a corner, so the
# view is written from the functional constraints with scan_en freed of
# their case analysis, and every input but the clock must carry a setup and
# a hold arc. The top's functional constraints hold scan_en at its own port.
TILE_TIMED_PORTS = rst_n scan_en scan_in wb_valid wb_row wb_weight eng_start seed_valid seed_data
TILE_VIEW_LOGS = $(TILE_WORK)/logs/asap7/sch_tile/$(if $(TILE_FINAL),eco,base)

$(TILE_VIEWS)/sch_tile_%.lib: $(TILE_VIEW_RESULTS)/$(TILE_LIB_DB) $(TILE_KEYS)/views.key
	@mkdir -p $(@D)
	@rm -f $@.tmp
	$(TILE_ORFS) $(TILE_VIEW_VARIANT) run RUN_SCRIPT=flow/lib/views.tcl RUN_LOG_NAME_STEM=views_$* \
		VIEW_DB=$(TILE_LIB_DB) VIEW_CORNER=$* VIEW_SDC=constraints/sch_tile_func.sdc VIEW_FREE_PORTS=scan_en \
		VIEW_TIMED_PORTS='$(TILE_TIMED_PORTS)' VIEW_LIB=$@.tmp $(TILE_VIEW_SPEF)
	grep -q '^views: wrote' $(TILE_VIEW_LOGS)/views_$*.log
	mv $@.tmp $@

# An ECO round on a routed database and its extraction, for example
# make tile-eco ECO_DB=6_final.odb ECO_SDC=6_final.sdc ECO_SPEF=build/sch_tile/results/asap7/sch_tile/base/6_final.spef \
#   ECO_OUT=build/sch_tile/eco/6_eco.odb
tile-eco:
	@mkdir -p $(dir $(ECO_OUT))
	$(TILE_ORFS) run RUN_SCRIPT=flow/sch_tile/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_DB=$(ECO_DB) ECO_SDC=$(ECO_SDC) ECO_SPEF=$(ECO_SPEF) ECO_OUT=$(ECO_OUT)

# The routed ECO repairs the base variant's final database in three rounds.
# The first repairs setup and data slew against the final stage's
# extraction by threshold-voltage swaps, which change no wire. The second
# puts repeaters on the nets still over the slew limit and routes them
# again, with the two nets of the M4 corner-spacing item that the base
# route leaves and its own check does not see (record sch_tile routed ECO).
# The third swaps again against the extraction of that route.
# Its result is the routed database of the flow variant eco, whose final
# stage, GDS and report are built as the base variant's are, and which the
# views, the top, the hand-off and sign-off take as the tile's final results.

.PHONY: tile-eco-route tile-eco-final
tile-eco-route: $(TILE_ECO_RESULTS)/5_route.odb
tile-eco-final: $(TILE_ECO_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_final.gds $(TILE_WORK)/reports/eco_final.rpt

$(TILE_KEYS)/eco.key: FORCE
	$(call stage_key,flow/sch_tile/eco.tcl,$(TILE_CONFIG),end,$(TILE_DONT_USE))

$(TILE_KEYS)/eco_route.key: FORCE
	$(call stage_key,flow/lib/eco_route.tcl flow/lib/extract.tcl,$(TILE_CONFIG),end,$(TILE_DONT_USE))

$(TILE_ECO_RESULTS)/5_2_vt.odb: $(TILE_RESULTS)/6_final.odb $(TILE_KEYS)/eco.key
	@mkdir -p $(@D)
	$(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/sch_tile/eco.tcl RUN_LOG_NAME_STEM=5_2_vt \
		ECO_DB=../base/6_final.odb ECO_SDC=../base/6_final.sdc ECO_SPEF=$(TILE_RESULTS)/6_final.spef ECO_OUT=$@

$(TILE_ECO_RESULTS)/5_3_eco.odb: $(TILE_ECO_RESULTS)/5_2_vt.odb $(TILE_KEYS)/eco_route.key
	$(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=5_3_eco \
		ECO_DB=5_2_vt.odb ECO_SDC=5_2_vt.sdc ECO_SPEF=$(TILE_RESULTS)/6_final.spef \
		ECO_EDITS=slew ECO_NETS='_04495_ net7431' ECO_OUT=$@
	grep -q '^eco_route: done' $(TILE_WORK)/logs/asap7/sch_tile/eco/5_3_eco.log

# Extraction orders the wires and drops the router's patch shapes, so it
# runs in a session of its own that writes only the SPEF.
$(TILE_ECO_RESULTS)/5_3_eco.spef: $(TILE_ECO_RESULTS)/5_3_eco.odb
	$(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/lib/extract.tcl RUN_LOG_NAME_STEM=5_3_extract \
		EXTRACT_DB=5_3_eco.odb EXTRACT_SDC=5_3_eco.sdc EXTRACT_SPEF=$(abspath $@)
	test -s $@

$(TILE_ECO_RESULTS)/5_route.odb: $(TILE_ECO_RESULTS)/5_3_eco.spef $(TILE_KEYS)/eco.key
	$(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/sch_tile/eco.tcl RUN_LOG_NAME_STEM=5_4_vt \
		ECO_DB=5_3_eco.odb ECO_SDC=5_3_eco.sdc ECO_SPEF=$< ECO_OUT=$@

$(TILE_ECO_RESULTS)/6_final.odb: $(TILE_ECO_RESULTS)/5_route.odb
	$(TILE_ORFS) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TILE_ECO_RESULTS)/6_final.gds: $(TILE_ECO_RESULTS)/6_final.odb
	$(TILE_ORFS) FLOW_VARIANT=eco do-gds

$(TILE_WORK)/reports/eco_final.rpt: $(TILE_ECO_RESULTS)/6_final.odb $(TILE_KEYS)/report.key
	@mkdir -p $(@D)
	$(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/lib/report.tcl RUN_LOG_NAME_STEM=final_report \
		REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc REPORT_SPEF=$(TILE_ECO_RESULTS)/6_final.spef REPORT_FILE=$@

# picture of the routed tile, for the run records
.PHONY: tile-picture
tile-picture: $(TILE_ECO_RESULTS)/6_final.gds
	LAYOUT_GDS=$(TILE_ECO_RESULTS)/6_final.gds LAYOUT_PNG=$(TILE_WORK)/final.png klayout -zz -r flow/lib/layout_picture.py

tile-gpl-path:
	@echo $(TILE_RESULTS)/3_3_place_gp.odb

tile-check-run:
	$(TILE_ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_check_run \
		CHECK_DB=$(CHECK_DB) CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB)

test-check-floorplan: $(TILE_RESULTS)/3_3_place_gp.odb
	bash tests/check_floorplan/run.sh $(TILE_RESULTS)/3_3_place_gp.odb

-include flow/sch_top/block.mk
-include flow/sim.mk
-include flow/flat_timing.mk

# sign-off
# The tile is built to GDS first. Its views follow its final database, which
# make sees only in a run that starts after it exists, so each step is a make
# run of its own. The tile's sign-off then runs beside the top's build, and
# the top is also judged on its clock-tree database, beside its route. Every
# level gets its verdict even when the other's build or sign-off fails.
# The project's own sign-off scripts follow on the final databases: flat
# timing at SS and FF in both modes, the simulations on the final netlists,
# the layout measurements and the latency run. make signoff fails when any
# verdict fails or any of them cannot run.
SIGNOFF_JOBS ?= 5
.PHONY: signoff signoff-tile signoff-top signoff-top-early signoff-top-built signoff-scripts latency
signoff:
	$(MAKE) tile-eco-final
	$(MAKE) tile-views
	status=0; \
	$(MAKE) -k -j 3 signoff-tile signoff-top-early signoff-top-built || status=1; \
	$(MAKE) -k signoff-scripts || status=1; \
	exit $$status

signoff-scripts: flat-timing-verdict sim-final measure-final latency

# LATENCY_SHIFT adds cycles to every measurement, to see the run fail.
LATENCY_SHIFT ?= 0
latency:
	python3 tests/latency.py --shift $(LATENCY_SHIFT)

# The top's whole run comes last, alone, and takes more cores.
signoff-top-built: top-final
	$(MAKE) signoff-top SIGNOFF_JOBS=12

signoff-tile signoff-top: signoff-%:
	@mkdir -p build/signoff
	signoff run signoff/sch_$*.toml -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/sch_$*.log

signoff-top-early: top-cts
	@mkdir -p build/signoff
	signoff run signoff/sch_top.toml --early $(TOP_RESULTS)/4_cts.odb --out build/signoff/sch_top_early \
		-j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/sch_top_early.log

include flow/handoff.mk
