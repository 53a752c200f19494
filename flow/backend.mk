# Thionville-FCJ back end: clock trees, routing, views, ECO and own checks

# One back-end run at a time, on cores 7 to 14 at 8 threads: the detailed router holds up to 26 GB of the
# machine's 47 GB (run R12), so two runs cannot route side by side. More threads do not help: at 14 threads
# on cores 1 to 14 (run R13c) the final route's first pass took 21 min 15 s with 7.6 threads busy on average,
# as at 8 (R12: 19 min 44 s, 7.6). The thread count is fixed: the router's result depends on it.
BACKEND_CPUS ?= 7-14
BACKEND_THREADS := 8
BACKEND_OPENROAD := taskset -c $(BACKEND_CPUS) openroad -no_init -exit -threads $(BACKEND_THREADS)
BACKEND_COMMON := flow/settings.tcl flow/backend_settings.tcl flow/backend_libraries.tcl $(CONSTRAINTS)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VIEWS := $(FLOW_BUILD)/views
VIEW_CORNERS := ss tt ff
CHECK_DB ?= $(FLOW_BUILD)/6_final.odb

.PHONY: cts global-route route gds views eco backend-checks handoff

cts: $(FLOW_BUILD)/5_cts.odb
global-route: $(FLOW_BUILD)/6_1_grt.odb
route: $(FLOW_BUILD)/6_2_route.odb
gds: $(FLOW_BUILD)/6_final.gds
views: $(FLOW_BUILD)/6_final.gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fcj_$(corner).spef \
  $(foreach mode,func shift,$(VIEWS)/fcj_$(mode)_$(corner).lib))
eco: $(FLOW_BUILD)/6_4_eco.odb

# clock trees, one per domain, with core_clk and fab_clk balanced together
$(FLOW_BUILD)/.cts.md5: $(FLOW_BUILD)/4_place.odb FORCE
	$(call input_stamp,$(FLOW_BUILD)/4_place.odb flow/cts.tcl flow/clock_tree.tcl $(BACKEND_COMMON))

$(FLOW_BUILD)/5_1_cts.odb: $(FLOW_BUILD)/.cts.md5
	$(call run_stage,5_1_cts,$(BACKEND_OPENROAD) flow/cts.tcl)

# setup and hold repair at SS and FF, one session a mode: func, then shift on its result
$(FLOW_BUILD)/.cts_repair.md5: $(FLOW_BUILD)/5_1_cts.odb FORCE
	$(call input_stamp,$(FLOW_BUILD)/5_1_cts.odb flow/cts_repair.tcl flow/clock_tree.tcl $(BACKEND_COMMON))

$(FLOW_BUILD)/5_2_cts.odb: $(FLOW_BUILD)/.cts_repair.md5
	$(call run_stage,5_2_cts_func,env REPAIR_MODE=func $(BACKEND_OPENROAD) flow/cts_repair.tcl)

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/5_2_cts.odb
	$(call run_stage,5_3_cts_shift,env REPAIR_MODE=shift $(BACKEND_OPENROAD) flow/cts_repair.tcl)

# global route, with setup and hold repaired against its parasitics
$(FLOW_BUILD)/.grt.md5: $(FLOW_BUILD)/5_cts.odb FORCE
	$(call input_stamp,$(FLOW_BUILD)/5_cts.odb flow/global_route.tcl $(BACKEND_COMMON))

$(FLOW_BUILD)/6_1_grt.odb: $(FLOW_BUILD)/.grt.md5
	$(call run_stage,6_1_grt,$(BACKEND_OPENROAD) flow/global_route.tcl)

# antennas and detailed route
$(FLOW_BUILD)/.route.md5: $(FLOW_BUILD)/6_1_grt.odb FORCE
	$(call input_stamp,$(FLOW_BUILD)/6_1_grt.odb flow/route.tcl $(BACKEND_COMMON))

$(FLOW_BUILD)/6_2_route.odb: $(FLOW_BUILD)/.route.md5
	$(call run_stage,6_2_route,env ROUTE_PASS=first $(BACKEND_OPENROAD) flow/route.tcl)

# timing ECO on the routed database with its extracted parasitics, func then shift; the routing stage then
# routes the repaired netlist afresh, fills it and writes the final database
$(FLOW_BUILD)/.eco.md5: $(FLOW_BUILD)/6_2_route.odb FORCE
	$(call input_stamp,$(FLOW_BUILD)/6_2_route.odb flow/eco.tcl flow/clock_tree.tcl flow/spef_merge.py $(BACKEND_COMMON))

$(FLOW_BUILD)/6_3_eco.odb: $(FLOW_BUILD)/.eco.md5
	$(call run_stage,6_3_eco_func,env ECO_MODE=func $(BACKEND_OPENROAD) flow/eco.tcl)

$(FLOW_BUILD)/6_4_eco.odb: $(FLOW_BUILD)/6_3_eco.odb
	$(call run_stage,6_4_eco_shift,env ECO_MODE=shift $(BACKEND_OPENROAD) flow/eco.tcl)

$(FLOW_BUILD)/.final.md5: $(FLOW_BUILD)/6_4_eco.odb FORCE
	$(call input_stamp,$(FLOW_BUILD)/6_4_eco.odb flow/route.tcl $(BACKEND_COMMON))

$(FLOW_BUILD)/6_5_route.odb: $(FLOW_BUILD)/.final.md5
	$(call run_stage,6_5_route_final,env ROUTE_PASS=final $(BACKEND_OPENROAD) flow/route.tcl)

# slew and setup ECO on the final route: pins near the slew limit get a faster flavour of their driver, with no
# new wire, and what that leaves is repaired by buffers and sizes on nets routed again
$(FLOW_BUILD)/.final_eco.md5: $(FLOW_BUILD)/6_5_route.odb FORCE
	$(call input_stamp,$(FLOW_BUILD)/6_5_route.odb flow/final_eco.tcl flow/final_repair.tcl $(BACKEND_COMMON))

# the swaps are chosen on the extraction and made on the routed database read afresh, and the repair works on
# the swapped database (flow/final_eco.tcl, flow/final_repair.tcl)
$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def &: $(FLOW_BUILD)/.final_eco.md5
	$(call run_stage,6_6_final_eco,env FINAL_ECO_STEP=choose $(BACKEND_OPENROAD) flow/final_eco.tcl)
	$(call run_stage,6_7_final_apply,env FINAL_ECO_STEP=apply $(BACKEND_OPENROAD) flow/final_eco.tcl)
	$(call run_stage,6_8_final_repair,env FINAL_ECO_STEP=repair $(BACKEND_OPENROAD) flow/final_eco.tcl)

# GDS with the platform's layer map, cells kept as instances
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/.gds.md5: $(FLOW_BUILD)/6_final.def FORCE
	$(call input_stamp,$(FLOW_BUILD)/6_final.def flow/stream_gds.py)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/.gds.md5
	$(call run_stage,6_gds,taskset -c $(BACKEND_CPUS) klayout -zz -r flow/stream_gds.py \
	  -rd def_file=$(FLOW_BUILD)/6_final.def -rd gds_file=$@ -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd top=fcj -rd allow_empty='fake.*')

# SPEF and a Liberty model per mode at each corner, one corner and mode a session; with SS also the LEF,
# the netlist and each mode's SDC. The functional session extracts the corner's SPEF.
$(FLOW_BUILD)/.views.md5: $(FLOW_BUILD)/6_final.odb FORCE
	$(call input_stamp,$(FLOW_BUILD)/6_final.odb flow/views.tcl $(BACKEND_COMMON))

$(VIEWS)/fcj_%.spef $(VIEWS)/fcj_func_%.lib: $(FLOW_BUILD)/.views.md5
	$(call run_stage,7_views_func_$*,env VIEW_CORNER=$* VIEW_MODE=func $(BACKEND_OPENROAD) flow/views.tcl)

$(VIEWS)/fcj_shift_%.lib: $(VIEWS)/fcj_%.spef
	$(call run_stage,7_views_shift_$*,env VIEW_CORNER=$* VIEW_MODE=shift $(BACKEND_OPENROAD) flow/views.tcl)

# own checks of the targets that sign-off does not measure, on the final database with its parasitics
backend-checks: views
	@status=0; \
	for run in check_clock_tree:func check_hold:func check_hold:shift check_slvt:func check_utilization:func; do \
	  check=$${run%%:*}; mode=$${run##*:}; \
	  CHECK_DB=$(CHECK_DB) CHECK_MODE=$$mode $(BACKEND_OPENROAD) scripts/$$check.tcl > $(FLOW_LOGS)/$${check}_$$mode.log 2>&1; \
	  grep -E "^(check|\[ERROR|Error)" $(FLOW_LOGS)/$${check}_$$mode.log; \
	  grep -q "^$$check: PASS" $(FLOW_LOGS)/$${check}_$$mode.log || status=1; \
	done; \
	exit $$status

# hold at each corner and mode for the hand-off, one session each
HOLD_REPORTS := $(foreach corner,$(VIEW_CORNERS),\
  $(foreach mode,func shift,$(FLOW_BUILD)/reports/handoff/hold_$(corner)_$(mode).rpt))

$(FLOW_BUILD)/.hold.md5: $(FLOW_BUILD)/.views.md5 FORCE
	$(call input_stamp,$(FLOW_BUILD)/.views.md5 scripts/hold_report.tcl scripts/load_final.tcl)

$(HOLD_REPORTS): $(FLOW_BUILD)/reports/handoff/hold_%.rpt: $(FLOW_BUILD)/.hold.md5 \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fcj_$(corner).spef)
	$(call run_stage,8_hold_$*,env CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) \
	  HOLD_REPORT=$@ $(BACKEND_OPENROAD) scripts/hold_report.tcl)

# What chip integration receives, copied afresh from the final database's outputs into one folder
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_VIEWS := $(VIEWS)/fcj.lef $(VIEWS)/fcj.v $(VIEWS)/fcj_func.sdc $(VIEWS)/fcj_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fcj_$(corner).spef \
    $(foreach mode,func shift,$(VIEWS)/fcj_$(mode)_$(corner).lib))

handoff: views gds $(HOLD_REPORTS)
	@echo "handoff: copying the GDS, views, constraints and hold reports to $(HANDOFF)"
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/constraints
	@cp $(FLOW_BUILD)/6_final.gds $(HANDOFF)/fcj.gds
	@cp $(HANDOFF_VIEWS) $(HOLD_REPORTS) $(HANDOFF)/
	@cp $(CONSTRAINTS) $(HANDOFF)/constraints/

# check the abstract: each signal pin on an edge, each supply with pins on M8 and M9
	@awk '$$1 == "SIZE" { width = $$2; height = $$4 } \
	  $$1 == "PIN" { pin = $$2; pins[pin] = 1; next } \
	  pin != "" && $$1 == "USE" { use[pin] = $$2 } \
	  pin != "" && $$1 == "LAYER" { layer = $$2 } \
	  pin != "" && $$1 == "RECT" { \
	    side = $$2 <= 0 ? "west" : $$4 >= width ? "east" : ""; \
	    if (side == "") side = $$3 <= 0 ? "south" : $$5 >= height ? "north" : ""; \
	    if (side != "") edge[pin] = side " " layer; \
	    if (use[pin] != "SIGNAL") supply[pin, layer] = 1 } \
	  $$1 == "END" && $$2 == pin { pin = "" } \
	  END { \
	    for (pin in pins) if (use[pin] == "SIGNAL") { \
	      signals++; \
	      if (pin in edge) count[edge[pin]]++; else { print "handoff: pin " pin " is off the edges"; bad++ } } \
	    for (pin in pins) if (use[pin] != "SIGNAL") for (layer = 8; layer <= 9; layer++) \
	      if (!((pin, "M" layer) in supply)) { print "handoff: supply " pin " has no pin on M" layer; bad++ } \
	    if (!signals) { print "handoff: no signal pins"; bad++ } \
	    for (key in count) print "handoff: " count[key] " signal pins on the " key; \
	    exit (bad > 0) }' $(HANDOFF)/fcj.lef

# check the netlist for fill and decap
	@! grep -qE '^ *(FILLER|DECAP)[^ ]* ' $(HANDOFF)/fcj.v || { echo "handoff: fill or decap cells in fcj.v"; exit 1; }

# check the Liberty models' arcs on the scan and interface ports
	@tclsh scripts/check_models.tcl $(HANDOFF)

# write the manifest
	@set -eo pipefail; commit=$$(git rev-parse HEAD); changes=$$(git status --porcelain); \
	  run=$$(realpath $(FLOW_BUILD)); \
	  { echo "Thionville-FCJ hand-off"; \
	    echo "commit $$commit, tree $$([ -z "$$changes" ] && echo clean || echo dirty)"; \
	    echo "run folder $$run"; \
	    echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	    echo; \
	    printf '%14s  %s\n' bytes file; \
	    (cd $(HANDOFF) && find . -type f ! -name manifest.txt -printf '%s %P\n' | sort -k2 | \
	      awk '{ printf "%14d  %s\n", $$1, $$2 }'); \
	  } > $(HANDOFF)/manifest.txt
	@echo "handoff: wrote $(HANDOFF)/manifest.txt, $$(find $(HANDOFF) -type f | wc -l) files"
