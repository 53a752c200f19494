# Thionville-FCJ flow

FLOW_BUILD ?= build/fcj
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_LIBS := $(FLOW_BUILD)/lib
RTL_FILES ?= rtl/fcj_pkg.sv $(filter-out rtl/fcj_pkg.sv,$(sort $(wildcard rtl/*.sv)))
STUB_DIR ?=
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/fcj_common.sdc

export BUILD_DIR := $(FLOW_BUILD)

.DELETE_ON_ERROR:
export RTL_FILES STUB_DIR

.PHONY: synth floorplan pdn place place-global check-constraints check-floorplan flow-ci clean-flow FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb
place-global: $(FLOW_BUILD)/4_1_global.odb

# Rewrite a stage's stamp only when the hash of its inputs changes, so that make reruns a stage on a change of
# content and never on a touch.
define input_stamp
	@mkdir -p $(@D) $(FLOW_LOGS)
	@{ md5sum $(1); echo '$(2)'; } | md5sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# Run one stage with its log and its time
define run_stage
	@echo "Running $(1)"
	@start=$$(date +%s); \
	  $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(1).log; echo "$(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/times.txt
endef

# libraries, unpacked for ABC and OpenROAD
$(FLOW_LIBS)/.unpacked:
	@mkdir -p $(FLOW_LIBS)
	@for vt in R L SL; do \
	  for corner in SS FF; do \
	    for group in AO OA SIMPLE; do zcat $(PLATFORM_LIB)/asap7sc7p5t_$${group}_$${vt}VT_$${corner}_nldm_211120.lib.gz \
	      > $(FLOW_LIBS)/asap7sc7p5t_$${group}_$${vt}VT_$${corner}_nldm_211120.lib; done; \
	    zcat $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_$${vt}VT_$${corner}_nldm_220122.lib.gz \
	      > $(FLOW_LIBS)/asap7sc7p5t_INVBUF_$${vt}VT_$${corner}_nldm_220122.lib; \
	    cp $(PLATFORM_LIB)/asap7sc7p5t_SEQ_$${vt}VT_$${corner}_nldm_220123.lib $(FLOW_LIBS)/; \
	  done; \
	done
	@touch $@

# synthesis
$(FLOW_BUILD)/.synth.md5: FORCE
	$(call input_stamp,$(RTL_FILES) $(if $(STUB_DIR),$(wildcard $(STUB_DIR)/*.sv)) flow/synth.tcl flow/settings.tcl,$(RTL_FILES) $(STUB_DIR))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/.synth.md5 $(FLOW_LIBS)/.unpacked
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)
	@grep -E "cells$$|Chip area" $(FLOW_BUILD)/reports/synth_stat.txt

# floorplan, taps and scan swap
$(FLOW_BUILD)/.floorplan.md5: $(FLOW_BUILD)/1_synth.v FORCE
	$(call input_stamp,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/.floorplan.md5
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# power grid
$(FLOW_BUILD)/.pdn.md5: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call input_stamp,$(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON))

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/.pdn.md5
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

# placement: global only for CI, then repair and legalization
$(FLOW_BUILD)/.place.md5: $(FLOW_BUILD)/3_pdn.odb FORCE
	$(call input_stamp,$(FLOW_BUILD)/3_pdn.odb flow/place.tcl flow/report_place.tcl $(CONSTRAINTS) $(FLOW_COMMON))

$(FLOW_BUILD)/4_1_global.odb: $(FLOW_BUILD)/.place.md5
	$(call run_stage,4_1_global,env PLACE_STOP=global $(OPENROAD) flow/place.tcl)

# scan chains stitched by location on the global placement
$(FLOW_BUILD)/.scan.md5: $(FLOW_BUILD)/4_1_global.odb FORCE
	$(call input_stamp,$(FLOW_BUILD)/4_1_global.odb flow/scan_stitch.tcl $(FLOW_COMMON))

$(FLOW_BUILD)/4_2_scan.odb: $(FLOW_BUILD)/.scan.md5
	$(call run_stage,4_2_scan,$(OPENROAD) flow/scan_stitch.tcl)

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/4_2_scan.odb
	$(call run_stage,4_place,env PLACE_START=scan $(OPENROAD) flow/place.tcl)
	$(call run_stage,4_report,$(OPENROAD) flow/report_place.tcl)

# checks of the placed design
check-constraints: $(FLOW_BUILD)/4_1_global.odb
	$(call run_stage,check_func,env MODE=func CHECK_ODB=$< $(OPENROAD) flow/check_constraints.tcl)
	$(call run_stage,check_shift,env MODE=shift CHECK_ODB=$< $(OPENROAD) flow/check_constraints.tcl)

check-floorplan: $(FLOW_BUILD)/4_1_global.odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

flow-ci: check-constraints check-floorplan

clean-flow:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.v $(FLOW_BUILD)/.*.md5 $(FLOW_BUILD)/reports $(FLOW_LOGS)
