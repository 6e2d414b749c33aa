# hand-off views of sch_tile and sch_top, included by the root Makefile

HANDOFF_DIR ?= build/handoff
HANDOFF_TILE = $(HANDOFF_DIR)/sch_tile
HANDOFF_TOP = $(HANDOFF_DIR)/sch_top
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_CPUS ?= $(TOP_CPUS)
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads 1 -exit
HANDOFF_RAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
TILE_LOGS = $(TILE_WORK)/logs/asap7/sch_tile/eco

define handoff_views
$(1)/$(2).gds $(1)/$(2).lef $(1)/$(2).v $(1)/$(2)_grid.json \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)/$(2)_$(mode).sdc)
endef

# The tile has one Liberty view a corner, which serves both modes. The top
# has one a mode and corner, since each of its modes holds test_mode.
HANDOFF_TILE_VIEWS = $(call handoff_views,$(HANDOFF_TILE),sch_tile) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/sch_tile_$(corner).lib)
HANDOFF_TOP_VIEWS = $(call handoff_views,$(HANDOFF_TOP),sch_top) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/sch_top_$(mode)_$(corner).lib))

.PHONY: handoff handoff-views handoff-final
handoff-views: handoff-final $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS)

# The tile's views follow its final database, which make sees only in a run
# that starts after it exists, and the top is built on those views, so each
# step is a make run of its own, as in the sign-off.
handoff:
	$(MAKE) tile-eco-final
	$(MAKE) tile-views
	$(MAKE) top-final
	$(MAKE) handoff-views

# The views are taken from the final databases only, which a run that
# starts without them would not see.
handoff-final:
	@test -f $(TILE_ECO_RESULTS)/6_final.odb -a -f $(TOP_FINAL)/6_final.odb \
		|| { echo 'handoff: no final database; make handoff builds them' >&2; exit 1; }

# copies of the final results
# The kit's extraction rules hold one set of resistances and capacitances,
# so the extracted SPEF of the final stage stands for every corner.
define handoff_copy
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@
endef

$(HANDOFF_TILE)/sch_tile.gds: $(TILE_ECO_RESULTS)/6_final.gds
	$(handoff_copy)

$(HANDOFF_TILE)/sch_tile.v: $(TILE_ECO_RESULTS)/6_final.v
	$(handoff_copy)

$(HANDOFF_TILE)/sch_tile.lef: $(TILE_VIEWS)/sch_tile.lef
	$(handoff_copy)

$(HANDOFF_TILE)/sch_tile_%.lib: $(TILE_VIEWS)/sch_tile_%.lib
	$(handoff_copy)

$(HANDOFF_TILE)/sch_tile_%.spef: $(TILE_ECO_RESULTS)/6_final.spef
	$(handoff_copy)

$(HANDOFF_TOP)/sch_top.gds: $(TOP_FINAL)/6_final.gds
	$(handoff_copy)

$(HANDOFF_TOP)/sch_top.v: $(TOP_FINAL)/6_final.v
	$(handoff_copy)

$(HANDOFF_TOP)/sch_top_%.spef: $(TOP_FINAL)/6_final.spef
	$(handoff_copy)

# constraints by mode
# Each mode's sign-off constraints are read on the final database with its
# parasitics at the flow's slow and fast corners, and written out whole.
$(HANDOFF_TILE)/sch_tile_%.sdc: constraints/sch_tile_%.sdc flow/handoff/constraints.tcl \
		$(TILE_ECO_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_final.spef
	@mkdir -p $(@D)
	@rm -f $@.tmp
	$(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/handoff/constraints.tcl RUN_LOG_NAME_STEM=handoff_sdc_$* \
		VIEW_DB=6_final.odb VIEW_SPEF=$(TILE_ECO_RESULTS)/6_final.spef VIEW_SDC=$< VIEW_SDC_OUT=$@.tmp
	grep -q '^constraints: done' $(TILE_LOGS)/handoff_sdc_$*.log
	mv $@.tmp $@

$(HANDOFF_TOP)/sch_top_%.sdc: constraints/sch_top_%.sdc flow/handoff/constraints.tcl \
		$(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef
	@mkdir -p $(@D)
	@rm -f $@.tmp
	$(TOP_RUN) FLOW_VARIANT=eco RUN_SCRIPT=flow/handoff/constraints.tcl RUN_LOG_NAME_STEM=handoff_sdc_$* \
		VIEW_DB=6_final.odb VIEW_SPEF=$(TOP_FINAL)/6_final.spef VIEW_SDC=$< VIEW_SDC_OUT=$@.tmp
	grep -q '^constraints: done' $(TOP_ECO_LOGS)/handoff_sdc_$*.log
	mv $@.tmp $@

# the top's abstract and timing models
$(HANDOFF_TOP)/sch_top.lef: flow/handoff/abstract.tcl $(TOP_FINAL)/6_final.odb
	@mkdir -p $(@D)
	@rm -f $@.tmp
	$(TOP_RUN) FLOW_VARIANT=eco RUN_SCRIPT=flow/handoff/abstract.tcl RUN_LOG_NAME_STEM=handoff_lef \
		VIEW_DB=6_final.odb VIEW_LEF=$@.tmp
	grep -q '^abstract: done' $(TOP_ECO_LOGS)/handoff_lef.log
	mv $@.tmp $@

# A model session loads one corner, with the tile's model of that corner,
# and reads one mode's constraints. Each model must time the ports that its
# mode times, which a port held by the mode's case analysis would not be.
TOP_TIMED_PORTS_func = rst_n scan_in arr_strobe arr_flag arr_data
TOP_TIMED_PORTS_shift = rst_n scan_en scan_in arr_strobe arr_flag arr_data

define top_liberty
$(HANDOFF_TOP)/sch_top_$(1)_%.lib: $(HANDOFF_TILE)/sch_tile_%.lib flow/handoff/liberty.tcl flow/lib/views.tcl \
		constraints/sch_top_$(1).sdc $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef
	@mkdir -p $$(@D)
	@rm -f $$@.tmp
	$(TOP_RUN) FLOW_VARIANT=eco RUN_SCRIPT=flow/handoff/liberty.tcl RUN_LOG_NAME_STEM=handoff_lib_$(1)_$$* \
		VIEW_DB=6_final.odb VIEW_CORNER=$$* VIEW_SDC=constraints/sch_top_$(1).sdc \
		VIEW_TIMED_PORTS='$(TOP_TIMED_PORTS_$(1))' VIEW_SPEF=$(TOP_FINAL)/6_final.spef VIEW_LIB=$$@.tmp \
		VIEW_MACRO_LIBS='$(HANDOFF_RAM_LIB) $$<'
	grep -q '^liberty: done' $(TOP_ECO_LOGS)/handoff_lib_$(1)_$$*.log
	mv $$@.tmp $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call top_liberty,$(mode))))

# grid definitions
# The straps, vias and supply pins are read from the final database, and
# the top's bumps from its floorplan geometry and the source points that
# its floorplan wrote.
$(HANDOFF_TILE)/sch_tile_grid.json: flow/handoff/grid_definition.tcl flow/sch_tile/pdn.tcl \
		$(TILE_ECO_RESULTS)/6_final.odb
	@mkdir -p $(@D) $(TILE_LOGS)
	GRID_DB=$(TILE_ECO_RESULTS)/6_final.odb GRID_FILE=$@ $(HANDOFF_OPENROAD) flow/handoff/grid_definition.tcl \
		> $(TILE_LOGS)/handoff_grid.log 2>&1 || { tail -n 20 $(TILE_LOGS)/handoff_grid.log; exit 1; }

$(HANDOFF_TOP)/sch_top_grid.json: flow/handoff/grid_definition.tcl flow/sch_top/pdn.tcl flow/sch_top/bumps.tcl \
		flow/sch_top/geometry.tcl $(TOP_WORK)/power_sources.toml $(TOP_FINAL)/6_final.odb
	@mkdir -p $(@D) $(TOP_ECO_LOGS)
	GRID_DB=$(TOP_FINAL)/6_final.odb GRID_FILE=$@ GRID_GEOMETRY=flow/sch_top/geometry.tcl \
		GRID_SOURCES=$(TOP_WORK)/power_sources.toml $(HANDOFF_OPENROAD) flow/handoff/grid_definition.tcl \
		> $(TOP_ECO_LOGS)/handoff_grid.log 2>&1 || { tail -n 20 $(TOP_ECO_LOGS)/handoff_grid.log; exit 1; }
