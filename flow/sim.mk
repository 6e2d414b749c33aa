NETLIST ?=
TILE_NETLIST ?=
SIM_NETLISTS = $(if $(NETLIST),--netlist $(NETLIST)) $(if $(TILE_NETLIST),--tile-netlist $(TILE_NETLIST))

.PHONY: sim-fourstate sim-bist sim-scan

# NETLIST=synth takes the synthesized netlists of both levels; NETLIST=FILE
# takes a sch_top netlist (.v or .odb) with TILE_NETLIST for its tiles.
sim-fourstate:
	python3 tests/fourstate/run.py $(SIM_NETLISTS)

sim-bist:
	python3 tests/bist/run.py $(SIM_NETLISTS)

# The chains are stitched after global placement, so this target takes the
# tile's placed database unless NETLIST names a placed or final netlist.
sim-scan:
	python3 tests/scan/run.py $(SIM_NETLISTS)

# final databases of both levels
FINAL_TOP_DB ?= build/sch_top/results/asap7/sch_top/eco/6_final.odb
FINAL_TILE_DB ?= build/sch_tile/results/asap7/sch_tile/eco/6_final.odb
SIM_FINAL = build/sim_final
MEASURE = build/measure
SIM_CPUS ?=
SIM_TASKSET = $(if $(SIM_CPUS),taskset -c $(SIM_CPUS))
SIM_FINAL_BOTH = --netlist $(FINAL_TOP_DB) --tile-netlist $(FINAL_TILE_DB)
SIM_FINAL_RUNS = fourstate bist clearing scan_top scan_tile

.PHONY: sim-final sim-final-databases $(SIM_FINAL_RUNS:%=sim-final-%) measure-final

# A run records its exit status and verdict lines and never stops make, so
# that every run is made before sim-final judges them all.
define sim_final_run
	@mkdir -p $(SIM_FINAL)/work/$(1)
	@rm -f $(SIM_FINAL)/$(1).log $(SIM_FINAL)/$(1).verdict
	$(SIM_TASKSET) python3 $(2) --work $(SIM_FINAL)/work/$(1) > $(SIM_FINAL)/$(1).log 2>&1; \
		echo "$(1): exit $$?" > $(SIM_FINAL)/$(1).verdict
	@grep -E '^(FOURSTATE|BIST|SCAN) (PASS|FAIL)' $(SIM_FINAL)/$(1).log | sed 's/^/$(1): /' \
		>> $(SIM_FINAL)/$(1).verdict; cat $(SIM_FINAL)/$(1).verdict
endef

sim-final: $(SIM_FINAL_RUNS:%=sim-final-%)
	@cat $(SIM_FINAL_RUNS:%=$(SIM_FINAL)/%.verdict) > $(SIM_FINAL)/verdicts.txt
	@passed=$$(grep -c '^[a-z_]*: exit 0$$' $(SIM_FINAL)/verdicts.txt); \
		echo "sim-final: $$passed of $(words $(SIM_FINAL_RUNS)) runs passed on $(FINAL_TOP_DB) and $(FINAL_TILE_DB)" \
		| tee -a $(SIM_FINAL)/verdicts.txt; \
		test "$$passed" -eq $(words $(SIM_FINAL_RUNS))

sim-final-databases:
	@mkdir -p $(SIM_FINAL)
	@rm -f $(SIM_FINAL)/*.verdict $(SIM_FINAL)/verdicts.txt
	@for database in $(FINAL_TOP_DB) $(FINAL_TILE_DB); do \
		if [ ! -f $$database ]; then \
			echo "sim-final: missing database $$database" | tee $(SIM_FINAL)/verdicts.txt; exit 1; \
		fi; \
	done

sim-final-fourstate: sim-final-databases
	$(call sim_final_run,fourstate,tests/fourstate/run.py $(SIM_FINAL_BOTH))

# The BIST runs once on clean macros and once with a stuck cell in each of the
# ten macros, and the clearing run follows a failed test onto the grant link.
sim-final-bist: sim-final-databases
	$(call sim_final_run,bist,tests/bist/run.py --every-macro $(SIM_FINAL_BOTH))

sim-final-clearing: sim-final-databases
	$(call sim_final_run,clearing,tests/bist/run.py --clearing $(SIM_FINAL_BOTH))

# The top's run shifts through its 36 scan ports, which are the four chains
# of every tile and the top's own four, and the tile's run through its four.
sim-final-scan_top: sim-final-databases
	$(call sim_final_run,scan_top,tests/scan/run.py $(SIM_FINAL_BOTH))

sim-final-scan_tile: sim-final-databases
	$(call sim_final_run,scan_tile,tests/scan/run.py --netlist $(FINAL_TILE_DB))

# layout measurements, one table a design in build/measure
# Each table ends with its verdict on the specification's SLVT share and, at
# the top, its channel width between tiles, which the sign-off command does
# not measure.
MEASURE_SLVT_LIMIT = 35
MEASURE_CHANNEL_LIMIT = 12
.PHONY: measure-final-tile measure-final-top
measure-final: measure-final-tile measure-final-top

define measure_run
	MEASURE_DB=$(1) MEASURE_DIR=$(MEASURE) MEASURE_SLVT_LIMIT=$(MEASURE_SLVT_LIMIT) \
		MEASURE_CHANNEL_LIMIT=$(MEASURE_CHANNEL_LIMIT) $(SIM_TASKSET) openroad -no_init -no_splash -exit flow/measure.tcl
endef

measure-final-tile:
	$(call measure_run,$(FINAL_TILE_DB))

measure-final-top:
	$(call measure_run,$(FINAL_TOP_DB))
