# cuscus-teq build

SHELL := /bin/bash
.DELETE_ON_ERROR:
PYTHON_EXE ?= python3
.PHONY: all stage route-partition route-top part-views cells synth-partition place-partition synth-top place-top images ci-flow check-floorplan clean-flow FORCE

FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
THREADS ?= 4
BUILD := build

all: place-partition

# Approved cell list and the kit's Liberty, unpacked once

CELLS := $(BUILD)/cells
NLDM := $(PLATFORM)/lib/NLDM
FLAVOURS := R L SL
GROUPS := INVBUF SIMPLE AO OA

# The cell list is derived again only when its generator's content changes, so that a fresh checkout, whose
# files are all new, keeps a build's cell list and every key that covers it
$(CELLS)/approved.key: FORCE
	$(call update_key,tools/approved_cells.py)

$(CELLS)/approved.txt $(CELLS)/dont_use.txt &: $(CELLS)/approved.key
	$(PYTHON) tools/approved_cells.py --lib-dir $(NLDM) --corner SS --out $(CELLS)

$(CELLS)/lib/.unpacked:
	@mkdir -p $(CELLS)/lib
	@for vt in $(FLAVOURS); do for corner in SS FF TT; do \
	  for group in $(GROUPS); do \
	    source=$$(ls $(NLDM)/asap7sc7p5t_$${group}_$${vt}VT_$${corner}_nldm_2*.lib.gz | head -1); \
	    zcat $$source > $(CELLS)/lib/$$(basename $$source .gz); \
	  done; \
	  cp $(NLDM)/asap7sc7p5t_SEQ_$${vt}VT_$${corner}_nldm_220123.lib $(CELLS)/lib/; \
	done; done
	@echo "cells: unpacked the R, L and SL Liberty into $(CELLS)/lib"
	@touch $@

cells: $(CELLS)/approved.txt $(CELLS)/lib/.unpacked

# Kit views

corner_libs = $(foreach vt,$(FLAVOURS),$(sort $(wildcard $(CELLS)/lib/*_$(vt)VT_$(1)_*.lib)))
MACRO_LIB = $(NLDM)/$(1).lib
STD_LEFS := $(foreach vt,$(FLAVOURS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

export TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
export PLATFORM_DIR := $(PLATFORM)
export THREADS
export DONT_USE := $(CELLS)/dont_use.txt

# Synthesis maps logic to LVT and RVT and flops to LVT, leaving SLVT to repair within its 25% share
SYNTH_LOGIC_LIBS = $(foreach vt,L R,$(foreach group,$(GROUPS),$(wildcard $(CELLS)/lib/asap7sc7p5t_$(group)_$(vt)VT_SS_*.lib)))
SYNTH_ENV = CELL_LIBS="$(call corner_libs,SS)" LOGIC_LIBS="$(SYNTH_LOGIC_LIBS)" \
	SEQ_LIB=$(CELLS)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	TIE_HIGH="TIEHIx1_ASAP7_75t_L H" TIE_LOW="TIELOx1_ASAP7_75t_L L" BUFFER="BUFx2_ASAP7_75t_L A Y" PERIOD_PS=1176

# Content keys: a stage reruns only when the key of its inputs changes
define update_key
	@mkdir -p $(dir $@)
	@key=$$(cat $(1) | sha256sum | cut -c1-16); \
	if [ "$$key" != "$$(cat $@ 2>/dev/null)" ]; then \
	  echo "$$key" > $@; echo "flow: $(notdir $(basename $@)) inputs changed, key $$key"; \
	fi
endef

# One OpenROAD stage: $(1) level, $(2) script, $(3) input, $(4) output, $(5) functional SDC
define openroad_stage
	@echo "flow: $(1) $(notdir $(basename $(4))) from $(notdir $(3))"
	@mkdir -p $(dir $(4))
	LEVEL=$(1) STAGE_IN=$(3) STAGE_OUT=$(4) LEVEL_DIR=$(dir $(4)) \
	  SLOW_LIBS="$(call corner_libs,SS) $($(1)_MACRO_LIBS) $($(1)_BLOCK_LIBS_SS)" \
	  FAST_LIBS="$(call corner_libs,FF) $($(1)_MACRO_LIBS) $($(1)_BLOCK_LIBS_FF)" \
	  TYPICAL_LIBS="$(call corner_libs,TT) $($(1)_MACRO_LIBS) $($(1)_BLOCK_LIBS_TT)" VIEW_CORNER=$(VIEW_CORNER) \
	  LEFS="$(STD_LEFS) $($(1)_MACRO_LEFS)" SDC=$(5) \
	  openroad -threads $(THREADS) -no_init -no_splash -exit $(2) > $(basename $(4)).log 2>&1; \
	  status=$$?; grep -E "^flow:|ERROR|^Error" $(basename $(4)).log; exit $$status
endef

# Run one stage by hand or from a test: make stage LEVEL=... SCRIPT=... IN=... OUT=... SDC_FILE=...
stage:
	$(call openroad_stage,$(LEVEL),$(SCRIPT),$(IN),$(OUT),$(SDC_FILE))

# A level's own steps for a stage, such as flow/cuscus_teq/clock.tcl for 6_clock
level_steps = $(if $(filter 6_clock,$(2)),$(wildcard flow/$(1)/clock.tcl))

common_flow = flow/lib/common.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(DONT_USE)

# Partition

PART := $(BUILD)/teq_partition
teq_partition_SOURCES ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/partition/*.sv)
teq_partition_MACROS := fakeram_256x128 fakeram7_64x256
teq_partition_MACRO_LIBS := $(foreach m,$(teq_partition_MACROS),$(call MACRO_LIB,$(m)))
teq_partition_MACRO_LEFS := $(foreach m,$(teq_partition_MACROS),$(PLATFORM)/lef/$(m).lef)

$(PART)/1_synth.key: FORCE cells
	$(call update_key,$(teq_partition_SOURCES) flow/lib/synth.tcl $(DONT_USE))

$(PART)/1_synth.v: $(PART)/1_synth.key
	@echo "flow: teq_partition synthesis from $(words $(teq_partition_SOURCES)) sources"
	$(SYNTH_ENV) DESIGN=teq_partition OUT_DIR=$(PART)/synth SOURCES="$(teq_partition_SOURCES)" \
	  MACRO_LIBS="$(teq_partition_MACRO_LIBS)" \
	  yosys -c flow/lib/synth.tcl > $(PART)/1_synth.log 2>&1 || { tail -20 $(PART)/1_synth.log; exit 1; }
	cp $(PART)/synth/synth.v $@
	@grep -E "^ +[0-9]+ .*cells$$" $(PART)/synth/synth_stat.txt | tail -1 | sed 's/^/flow: teq_partition synthesized, /'

# Partition stages, each keyed on the previous key and its own scripts
2_floorplan_SCRIPTS := flow/lib/floorplan.tcl flow/lib/scan.tcl
3_pdn_SCRIPTS := flow/lib/pdn.tcl
4_global_place_SCRIPTS := flow/lib/global_place.tcl flow/lib/scan.tcl
5_detail_place_SCRIPTS := flow/lib/detail_place.tcl
5_1_repair_timing_SCRIPTS := flow/lib/repair_timing.tcl
6_clock_SCRIPTS := flow/lib/clock.tcl flow/lib/clock_tree.tcl flow/lib/scan.tcl
7_global_route_SCRIPTS := flow/lib/global_route.tcl
8_detail_route_SCRIPTS := flow/lib/detail_route.tcl
9_final_SCRIPTS := flow/lib/final.tcl
10_eco_SCRIPTS := flow/lib/eco.tcl flow/lib/vt_swap.tcl
# The top's own stage after its clock tree: tie cells, the scan ports and hold on the scan inputs
6_1_ports_SCRIPTS := flow/cuscus_teq/ports.tcl

$(PART)/2_floorplan.key: $(PART)/1_synth.key FORCE
$(PART)/3_pdn.key: $(PART)/2_floorplan.key FORCE
$(PART)/4_global_place.key: $(PART)/3_pdn.key FORCE
$(PART)/5_detail_place.key: $(PART)/4_global_place.key FORCE
$(PART)/5_1_repair_timing.key: $(PART)/5_detail_place.key FORCE
$(PART)/6_clock.key: $(PART)/5_1_repair_timing.key FORCE
$(PART)/7_global_route.key: $(PART)/6_clock.key FORCE
$(PART)/8_detail_route.key: $(PART)/7_global_route.key FORCE
$(PART)/9_final.key: $(PART)/8_detail_route.key FORCE
$(PART)/10_eco.key: $(PART)/9_final.key FORCE

$(PART)/%.key:
	$(call update_key,$(filter %.key,$^) $($*_SCRIPTS) $(call level_steps,teq_partition,$*) $(call common_flow,teq_partition))

$(PART)/2_floorplan.odb: $(PART)/2_floorplan.key | $(PART)/1_synth.v
	$(call openroad_stage,teq_partition,flow/lib/floorplan.tcl,$(PART)/1_synth.v,$@,constraints/teq_partition.func.sdc)
$(PART)/3_pdn.odb: $(PART)/3_pdn.key | $(PART)/2_floorplan.odb
	$(call openroad_stage,teq_partition,flow/lib/pdn.tcl,$(PART)/2_floorplan.odb,$@,constraints/teq_partition.func.sdc)
$(PART)/4_global_place.odb: $(PART)/4_global_place.key | $(PART)/3_pdn.odb
	$(call openroad_stage,teq_partition,flow/lib/global_place.tcl,$(PART)/3_pdn.odb,$@,constraints/teq_partition.func.sdc)
$(PART)/5_detail_place.odb: $(PART)/5_detail_place.key | $(PART)/4_global_place.odb
	$(call openroad_stage,teq_partition,flow/lib/detail_place.tcl,$(PART)/4_global_place.odb,$@,constraints/teq_partition.func.sdc)
$(PART)/5_1_repair_timing.odb: $(PART)/5_1_repair_timing.key | $(PART)/5_detail_place.odb
	$(call openroad_stage,teq_partition,flow/lib/repair_timing.tcl,$(PART)/5_detail_place.odb,$@,constraints/teq_partition.func.sdc)
$(PART)/6_clock.odb: $(PART)/6_clock.key | $(PART)/5_1_repair_timing.odb
	$(call openroad_stage,teq_partition,flow/lib/clock.tcl,$(PART)/5_1_repair_timing.odb,$@,constraints/teq_partition.func.sdc)
$(PART)/7_global_route.odb: $(PART)/7_global_route.key | $(PART)/6_clock.odb
	$(call openroad_stage,teq_partition,flow/lib/global_route.tcl,$(PART)/6_clock.odb,$@,constraints/teq_partition.func.sdc)
$(PART)/8_detail_route.odb: $(PART)/8_detail_route.key | $(PART)/7_global_route.odb
	$(call openroad_stage,teq_partition,flow/lib/detail_route.tcl,$(PART)/7_global_route.odb,$@,constraints/teq_partition.func.sdc)
$(PART)/9_final.odb: $(PART)/9_final.key | $(PART)/8_detail_route.odb
	$(call openroad_stage,teq_partition,flow/lib/final.tcl,$(PART)/8_detail_route.odb,$@,constraints/teq_partition.func.sdc)
$(PART)/10_eco.odb: $(PART)/10_eco.key | $(PART)/9_final.odb
	$(call openroad_stage,teq_partition,flow/lib/eco.tcl,$(PART)/9_final.odb,$@,constraints/teq_partition.func.sdc)

# Hand-off views of the routed partition: abstract, Liberty at each corner in a session of its own, netlist,
# parasitics and constraints
PART_VIEWS := $(PART)/views
VIEW_CORNERS := SS:slow TT:typical FF:fast
# Each view is keyed, as the stages are, on its scripts' content rather than their dates
view_scripts = flow/lib/$(1).tcl $(if $(filter abstract,$(1)),,flow/lib/latency.tcl $(wildcard flow/$(2)/views.tcl)) $(filter-out $(DONT_USE),$(call common_flow,$(2)))
$(PART_VIEWS)/views.key: FORCE
	$(call update_key,$(call view_scripts,views,teq_partition))
$(PART_VIEWS)/abstract.key: FORCE
	$(call update_key,$(call view_scripts,abstract,teq_partition))
$(PART_VIEWS)/teq_partition_%.lib $(PART_VIEWS)/teq_partition_%.latency: $(PART)/10_eco.odb $(PART_VIEWS)/views.key
	@mkdir -p $(dir $@)
	$(MAKE) -s stage LEVEL=teq_partition SCRIPT=flow/lib/views.tcl IN=$< OUT=$(basename $@).lib SDC_FILE=constraints/teq_partition.func.sdc \
	  VIEW_CORNER=$(patsubst $*:%,%,$(filter $*:%,$(VIEW_CORNERS)))

# The abstract, with every layer up to M6 obstructed, is the same from the power grid on, since the pins and
# grid pins are placed by then, so that the top can be placed while the partition is built
$(PART_VIEWS)/teq_partition.lef: $(PART)/3_pdn.odb $(PART_VIEWS)/abstract.key
	@mkdir -p $(dir $@)
	$(MAKE) -s stage LEVEL=teq_partition SCRIPT=flow/lib/abstract.tcl IN=$< OUT=$@ SDC_FILE=constraints/teq_partition.func.sdc

# Timing views after the partition's clock tree, on placement parasitics, for the top's placement alone
PART_EARLY := $(PART)/early
$(PART_EARLY)/views.key: FORCE
	$(call update_key,$(call view_scripts,early_views,teq_partition))
$(PART_EARLY)/teq_partition_%.lib $(PART_EARLY)/teq_partition_%.latency: $(PART)/6_clock.odb $(PART_EARLY)/views.key
	@mkdir -p $(dir $@)
	$(MAKE) -s stage LEVEL=teq_partition SCRIPT=flow/lib/early_views.tcl IN=$< OUT=$(basename $@).lib SDC_FILE=constraints/teq_partition.func.sdc \
	  VIEW_CORNER=$(patsubst $*:%,%,$(filter $*:%,$(VIEW_CORNERS)))

$(PART_VIEWS)/teq_partition.v: $(PART)/10_eco.odb
	@mkdir -p $(dir $@)
	cp $(PART)/10_eco.v $@
	cp $(PART)/10_eco.spef $(PART_VIEWS)/teq_partition.spef
	cp constraints/teq_partition.func.sdc constraints/teq_partition.shift.sdc $(PART_VIEWS)/

part-views: $(foreach c,SS TT FF,$(PART_VIEWS)/teq_partition_$(c).lib $(PART_VIEWS)/teq_partition_$(c).latency) $(PART_VIEWS)/teq_partition.lef $(PART_VIEWS)/teq_partition.v

# GDS of a routed level, merged with the cells' layouts; the fakeram macros have no layout in the kit
STD_GDS := $(foreach vt,$(FLAVOURS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(dir $(1))klayout.lyt --lef-files $(TECH_LEF) $(STD_LEFS) $(2) --reference-dir $(dir $(1))
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(3) -rd in_def=$(1) \
	  -rd in_files="$(STD_GDS) $(4)" -rd seal_file="" -rd out_file=$(basename $(1)).gds \
	  -rd tech_file=$(dir $(1))klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(basename $(1))_gds.log 2>&1 || { tail -20 $(basename $(1))_gds.log; exit 1; }
	@grep -E "ERROR|Error" $(basename $(1))_gds.log && exit 1 || echo "flow: wrote $(basename $(1)).gds"
endef

# A level's GDS is streamed again only when its DEF's content changes, since each stream has a new header
# and the top's sign-off must read the GDS that the partition's own run judged
$(PART)/10_eco_gds.key: $(PART)/10_eco.odb FORCE
	$(call update_key,$(PART)/10_eco.def)

$(PART)/10_eco.gds: $(PART)/10_eco_gds.key
	$(call stream_gds,$(PART)/10_eco.def,$(teq_partition_MACRO_LEFS),teq_partition,)

route-partition: $(PART)/10_eco.gds part-views

synth-partition: $(PART)/1_synth.v
	$(PYTHON) tools/cell_report.py --approved $(CELLS)/approved.txt $(PART)/1_synth.v

# The placed partition is the repaired one
place-partition: $(PART)/5_1_repair_timing.odb
	$(call check_floorplan,teq_partition,$<)
	$(PYTHON) tools/cell_report.py --approved $(CELLS)/approved.txt $(PART)/5_1_repair_timing.v

# Top

TOP := $(BUILD)/cuscus_teq
cuscus_teq_SOURCES ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) $(wildcard rtl/partition/*.sv)
cuscus_teq_MACRO_LIBS = $(call MACRO_LIB,fakeram7_256x256)
# The top is placed on the partition's views after its clock tree, so that it can go ahead while the
# partition routes. Its clock tree and every later stage use the routed partition's views: the early views'
# clock latency was 60 ps over the routed partition's, and a tree balanced to them would miss hold.
cuscus_teq_BLOCK_LIBS_SS = $(PART_EARLY)/teq_partition_SS.lib
cuscus_teq_BLOCK_LIBS_TT = $(PART_EARLY)/teq_partition_TT.lib
cuscus_teq_BLOCK_LIBS_FF = $(PART_EARLY)/teq_partition_FF.lib
TOP_ROUTED_STAGES := $(foreach s,6_clock 6_1_ports 7_global_route 8_detail_route 9_final 10_eco,$(TOP)/$(s).odb)
$(TOP_ROUTED_STAGES): private cuscus_teq_BLOCK_LIBS_SS = $(PART_VIEWS)/teq_partition_SS.lib
$(TOP_ROUTED_STAGES): private cuscus_teq_BLOCK_LIBS_TT = $(PART_VIEWS)/teq_partition_TT.lib
$(TOP_ROUTED_STAGES): private cuscus_teq_BLOCK_LIBS_FF = $(PART_VIEWS)/teq_partition_FF.lib
cuscus_teq_MACRO_LEFS = $(PLATFORM)/lef/fakeram7_256x256.lef $(PART_VIEWS)/teq_partition.lef

$(TOP)/1_synth.key: FORCE cells
	$(call update_key,$(cuscus_teq_SOURCES) flow/lib/synth.tcl $(DONT_USE))

$(TOP)/1_synth.v: $(TOP)/1_synth.key
	@echo "flow: cuscus_teq synthesis, teq_partition as a black box"
	$(SYNTH_ENV) DESIGN=cuscus_teq OUT_DIR=$(TOP)/synth SOURCES="$(cuscus_teq_SOURCES)" BLACKBOXES=teq_partition \
	  MACRO_LIBS="$(call MACRO_LIB,fakeram7_256x256) $(teq_partition_MACRO_LIBS)" \
	  yosys -c flow/lib/synth.tcl > $(TOP)/1_synth.log 2>&1 || { tail -20 $(TOP)/1_synth.log; exit 1; }
	cp $(TOP)/synth/synth.v $@
	@grep -E "^ +[0-9]+ .*cells$$" $(TOP)/synth/synth_stat.txt | tail -1 | sed 's/^/flow: cuscus_teq synthesized, /'

$(TOP)/2_floorplan.key: $(TOP)/1_synth.key $(PART_VIEWS)/teq_partition.lef $(foreach c,SS TT FF,$(PART_EARLY)/teq_partition_$(c).lib) FORCE
$(TOP)/3_pdn.key: $(TOP)/2_floorplan.key FORCE
$(TOP)/4_global_place.key: $(TOP)/3_pdn.key FORCE
$(TOP)/5_detail_place.key: $(TOP)/4_global_place.key FORCE
$(TOP)/5_1_repair_timing.key: $(TOP)/5_detail_place.key FORCE
$(TOP)/6_clock.key: $(TOP)/5_1_repair_timing.key $(foreach c,SS TT FF,$(PART_VIEWS)/teq_partition_$(c).lib $(PART_VIEWS)/teq_partition_$(c).latency) FORCE
$(TOP)/6_1_ports.key: $(TOP)/6_clock.key FORCE
$(TOP)/7_global_route.key: $(TOP)/6_1_ports.key FORCE
$(TOP)/8_detail_route.key: $(TOP)/7_global_route.key FORCE
$(TOP)/9_final.key: $(TOP)/8_detail_route.key FORCE
$(TOP)/10_eco.key: $(TOP)/9_final.key FORCE

# The top's floorplan key also covers the content of the partition's views
$(TOP)/%.key:
	$(call update_key,$(filter %.key %.lef %.lib %.latency,$^) $($*_SCRIPTS) $(call level_steps,cuscus_teq,$*) $(call common_flow,cuscus_teq))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.key | $(TOP)/1_synth.v
	$(call openroad_stage,cuscus_teq,flow/lib/floorplan.tcl,$(TOP)/1_synth.v,$@,constraints/cuscus_teq.func.sdc)
$(TOP)/3_pdn.odb: $(TOP)/3_pdn.key | $(TOP)/2_floorplan.odb
	$(call openroad_stage,cuscus_teq,flow/lib/pdn.tcl,$(TOP)/2_floorplan.odb,$@,constraints/cuscus_teq.func.sdc)
$(TOP)/4_global_place.odb: $(TOP)/4_global_place.key | $(TOP)/3_pdn.odb
	$(call openroad_stage,cuscus_teq,flow/lib/global_place.tcl,$(TOP)/3_pdn.odb,$@,constraints/cuscus_teq.func.sdc)
$(TOP)/5_detail_place.odb: $(TOP)/5_detail_place.key | $(TOP)/4_global_place.odb
	$(call openroad_stage,cuscus_teq,flow/lib/detail_place.tcl,$(TOP)/4_global_place.odb,$@,constraints/cuscus_teq.func.sdc)
$(TOP)/5_1_repair_timing.odb: $(TOP)/5_1_repair_timing.key | $(TOP)/5_detail_place.odb
	$(call openroad_stage,cuscus_teq,flow/lib/repair_timing.tcl,$(TOP)/5_detail_place.odb,$@,constraints/cuscus_teq.func.sdc)
$(TOP)/6_clock.odb: $(TOP)/6_clock.key | $(TOP)/5_1_repair_timing.odb
	$(call openroad_stage,cuscus_teq,flow/lib/clock.tcl,$(TOP)/5_1_repair_timing.odb,$@,constraints/cuscus_teq.func.sdc)
$(TOP)/6_1_ports.odb: $(TOP)/6_1_ports.key | $(TOP)/6_clock.odb
	$(call openroad_stage,cuscus_teq,flow/cuscus_teq/ports.tcl,$(TOP)/6_clock.odb,$@,constraints/cuscus_teq.func.sdc)
$(TOP)/7_global_route.odb: $(TOP)/7_global_route.key | $(TOP)/6_1_ports.odb
	$(call openroad_stage,cuscus_teq,flow/lib/global_route.tcl,$(TOP)/6_1_ports.odb,$@,constraints/cuscus_teq.func.sdc)
$(TOP)/8_detail_route.odb: $(TOP)/8_detail_route.key | $(TOP)/7_global_route.odb
	$(call openroad_stage,cuscus_teq,flow/lib/detail_route.tcl,$(TOP)/7_global_route.odb,$@,constraints/cuscus_teq.func.sdc)
$(TOP)/9_final.odb: $(TOP)/9_final.key | $(TOP)/8_detail_route.odb
	$(call openroad_stage,cuscus_teq,flow/lib/final.tcl,$(TOP)/8_detail_route.odb,$@,constraints/cuscus_teq.func.sdc)
$(TOP)/10_eco.odb: $(TOP)/10_eco.key | $(TOP)/9_final.odb
	$(call openroad_stage,cuscus_teq,flow/lib/eco.tcl,$(TOP)/9_final.odb,$@,constraints/cuscus_teq.func.sdc)

$(TOP)/10_eco_gds.key: $(TOP)/10_eco.odb FORCE
	$(call update_key,$(TOP)/10_eco.def)

$(TOP)/10_eco.gds: $(TOP)/10_eco_gds.key $(PART)/10_eco.gds
	$(call stream_gds,$(TOP)/10_eco.def,$(cuscus_teq_MACRO_LEFS),cuscus_teq,$(PART)/10_eco.gds)

route-top: $(TOP)/10_eco.gds

# Hand-off views of the routed top: abstract, Liberty at each corner in a session of its own, netlist,
# parasitics and constraints. The top's constraints give every input, the clock ports too, a BUFx4 driving
# cell, which its Liberty view keeps in every arc from a clock port.
TOP_VIEWS := $(TOP)/views
$(TOP_VIEWS)/views.key: FORCE
	$(call update_key,$(call view_scripts,views,cuscus_teq))
$(TOP_VIEWS)/abstract.key: FORCE
	$(call update_key,$(call view_scripts,abstract,cuscus_teq))
$(TOP_VIEWS)/cuscus_teq_%.lib $(TOP_VIEWS)/cuscus_teq_%.latency: $(TOP)/10_eco.odb $(TOP_VIEWS)/views.key
	@mkdir -p $(dir $@)
	$(MAKE) -s stage LEVEL=cuscus_teq SCRIPT=flow/lib/views.tcl IN=$< OUT=$(basename $@).lib SDC_FILE=constraints/cuscus_teq.func.sdc \
	  VIEW_CORNER=$(patsubst $*:%,%,$(filter $*:%,$(VIEW_CORNERS))) \
	  cuscus_teq_BLOCK_LIBS_SS=$(PART_VIEWS)/teq_partition_SS.lib cuscus_teq_BLOCK_LIBS_TT=$(PART_VIEWS)/teq_partition_TT.lib \
	  cuscus_teq_BLOCK_LIBS_FF=$(PART_VIEWS)/teq_partition_FF.lib

$(TOP_VIEWS)/cuscus_teq.lef: $(TOP)/10_eco.odb $(TOP_VIEWS)/abstract.key
	@mkdir -p $(dir $@)
	$(MAKE) -s stage LEVEL=cuscus_teq SCRIPT=flow/lib/abstract.tcl IN=$< OUT=$@ SDC_FILE=constraints/cuscus_teq.func.sdc

$(TOP_VIEWS)/cuscus_teq.v: $(TOP)/10_eco.odb
	@mkdir -p $(dir $@)
	cp $(TOP)/10_eco.v $@
	cp $(TOP)/10_eco.spef $(TOP_VIEWS)/cuscus_teq.spef
	cp constraints/cuscus_teq.func.sdc constraints/cuscus_teq.shift.sdc $(TOP_VIEWS)/

top-views: $(foreach c,SS TT FF,$(TOP_VIEWS)/cuscus_teq_$(c).lib) $(TOP_VIEWS)/cuscus_teq.lef $(TOP_VIEWS)/cuscus_teq.v

synth-top: $(TOP)/1_synth.v
	$(PYTHON) tools/cell_report.py --approved $(CELLS)/approved.txt $(TOP)/1_synth.v

place-top: $(TOP)/5_detail_place.odb
	$(call check_floorplan,cuscus_teq,$<)
	tests/cases/floorplan/run.sh --top $<

# Layout pictures of the placed levels, drawn fine and scaled down to 800 pixels across

IMAGES := doc/images

# $(1) placed database, $(2) picture, $(3) um a pixel, $(4) layers to hide
define layout_image
	@echo "flow: picture of $(1)"
	IMAGE_ODB=$(1) IMAGE_PNG=$(basename $(1)).png IMAGE_RESOLUTION=$(3) IMAGE_HIDDEN_LAYERS="$(4)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/layout_image.tcl > $(basename $(1))_image.log 2>&1 || { tail -5 $(basename $(1))_image.log; exit 1; }
	@mkdir -p $(dir $(2))
	convert $(basename $(1)).png -resize 800x -normalize -colors 32 $(2)
	@echo "flow: wrote $(2), $$(stat -c %s $(2)) bytes"
endef

$(IMAGES)/teq_partition_routed.png: $(PART)/10_eco.odb
	$(call layout_image,$<,$@,0.06,)

# The M7 reservation's obstructions would cover the top's picture
$(IMAGES)/cuscus_teq_placed.png: $(TOP)/5_detail_place.odb
	$(call layout_image,$<,$@,0.1,M7)

# The top's routed level after its ECO, with the reserved M7 tracks hidden as well
$(IMAGES)/cuscus_teq_routed.png: $(TOP)/10_eco.odb
	$(call layout_image,$<,$@,0.1,M7)

images: $(IMAGES)/teq_partition_routed.png $(IMAGES)/cuscus_teq_placed.png $(IMAGES)/cuscus_teq_routed.png

# Checks

check_floorplan = LEVEL=$(1) ODB=$(2) SETUP=flow/$(1)/setup.tcl openroad -no_init -no_splash -exit tools/check_floorplan.tcl

check-floorplan: $(PART)/5_detail_place.odb
	$(call check_floorplan,teq_partition,$<)
	tests/cases/floorplan/run.sh $<

# The partition through global placement, legalized so that the keep-outs can be judged, then each fault once
ci-flow: $(PART)/5_detail_place.odb
	$(call check_floorplan,teq_partition,$<)
	tests/cases/flow_faults/run.sh
	tests/cases/floorplan/run.sh $<

clean-flow:
	rm -rf $(PART) $(TOP)

FORCE:

# What CI runs
.PHONY: test
test:
	bash tests/run_all.sh

# Setup of the top's own endpoints, leaving out the paths into the partitions
.PHONY: own-paths
own-paths: $(TOP)/5_detail_place.odb
	$(MAKE) -s stage LEVEL=cuscus_teq SCRIPT=flow/lib/own_paths.tcl IN=$< OUT=$(TOP)/own_paths.odb SDC_FILE=constraints/cuscus_teq.func.sdc
	grep "^own_paths:" $(TOP)/own_paths.log

# Whole sign-off: both levels to GDS and views, the sign-off runs, partition first, then the project's own
# checks on the routed levels
.PHONY: signoff signoff-partition signoff-top routed-checks
# A level's whole run is kept while its report, the tool's version, the configuration and every input that
# the report lists are unchanged (tools/signoff_current.py); otherwise it runs again and is stamped.
define signoff_level
	@if $(PYTHON) tools/signoff_current.py check build/signoff/$(1) build/signoff/$(1).stamp \
	  signoff/$(1).toml signoff/$(1).limits.toml; then :; else \
	  signoff run signoff/$(1).toml -j $(THREADS) --record --out build/signoff/$(1) && \
	  $(PYTHON) tools/signoff_current.py stamp build/signoff/$(1) build/signoff/$(1).stamp \
	    signoff/$(1).toml signoff/$(1).limits.toml; fi
endef

signoff-partition: route-partition
	$(call signoff_level,teq_partition)

signoff-top: route-top top-views signoff-partition
	$(call signoff_level,cuscus_teq)

# Flat timing reads the top's netlist and its one extraction from the flow, so that it can run beside the
# top's sign-off run (make -j2 signoff), which empties its folder first; the partition's come from its own
# sign-off run, one extraction a corner
routed-checks: route-partition route-top
	$(MAKE) -s scan-sim reset-sim
	FLAT_TOP_NETLIST=$(TOP)/10_eco.v FLAT_TOP_SPEF=$(TOP)/10_eco.spef $(MAKE) -s flat-timing
	$(call check_floorplan,teq_partition,$(PART)/10_eco.odb)
	$(call check_floorplan,cuscus_teq,$(TOP)/10_eco.odb)
	tests/cases/floorplan/run.sh --top $(TOP)/10_eco.odb
	$(PYTHON) tools/cell_report.py --approved $(CELLS)/approved.txt $(PART)/10_eco.v
	$(PYTHON) tools/cell_report.py --approved $(CELLS)/approved.txt $(TOP)/10_eco.v

signoff: signoff-top routed-checks ir-spread

# The project's own checks of the routed levels
include mk/checks.mk mk/flat_timing.mk
