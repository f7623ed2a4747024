SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# TOOLS
# Thread counts are pinned so that runs repeat exactly.
THREADS := 4
YOSYS := yosys
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
export QT_QPA_PLATFORM := offscreen

KIT_VIEWS := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/*.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/*.lef)

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, never for file
# dates, because each checkout lays the sources down anew. Each stage key
# holds its own inputs' hash and the key of the stage before.
hash = $(firstword $(shell cat $(1) | sha256sum))
TOOL_VERSIONS := $(firstword $(shell { $(YOSYS) -V; openroad -version; } 2>/dev/null | sha256sum))

# Rewrites the stamp only when the key differs, so its date moves only then.
define write_stamp
	@mkdir -p $(@D)
	@echo '$(1)' | cmp -s - $@ || echo '$(1)' > $@
endef

# Records run time and peak memory of each stage run.
measure = /usr/bin/time -a -o $(1)/runtimes.txt -f '$(notdir $@): %e s, %M kB peak'

.PHONY: FORCE
FORCE:

# TESTS
# The README's test command, run by CI on every landing: the model and its
# cases, the bench with coverage and mutants on the RTL, the slice through
# placement with its floorplan check, and the early sign-off run of both
# levels (the top on its synthesized netlist, since CI does not place it).
SIGNOFF_JOBS ?= 12

.PHONY: ci model-check bench-check early-top-synth

model-check:
	python3 model/dse_model.py --self-test
	python3 model/gen_cases.py --check

bench-check:
	signoff lock
	signoff run signoff/dse_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS)

# Without the slice's Liberty, paths into the slices are left to the
# slice's own early run and to the whole run of the top.
early-top-synth: build/dse_top/synth.v
	signoff run signoff/dse_top.toml --early build/dse_top/synth.v

# The GDS antenna check on three small layouts, two of which must fail.
.PHONY: antenna-gds-selftest
antenna-gds-selftest:
	bash scripts/antenna_gds/selftest.sh build/antenna_gds_selftest

# Four-state check that no control output is unknown after reset.
.PHONY: xcheck xcheck-synth
xcheck:
	bash scripts/xcheck/run.sh rtl

xcheck-synth: build/dse_top/synth.v build/dse_slice/synth.v
	bash scripts/xcheck/run.sh netlist $^

# The same on the final netlists of both levels, clock tree and scan included.
.PHONY: xcheck-final
xcheck-final: build/dse_top/final.v build/dse_slice/final.v
	XCHECK_DIR=build/xcheck/final bash scripts/xcheck/run.sh netlist $^

# Scan shift through every chain of the routed slice.
.PHONY: scanshift-dse_slice
scanshift-dse_slice: build/dse_slice/final.v build/dse_slice/scan_chains.txt
	bash scripts/scanshift/run.sh dse_slice $^

ci: model-check xcheck bench-check reset-split antenna-gds-selftest
	$(MAKE) place-dse_slice
	$(MAKE) check-floorplan-dse_slice
	$(MAKE) early-dse_slice
	$(MAKE) early-top-synth

# SLICE
SLICE := build/dse_slice
SLICE_ENV := BLOCK=dse_slice BUILD=$(SLICE)

# The slice's sources are those its sign-off design file lists.
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dse_slice.json"))["files"]))' 2>/dev/null)

# The top reads these views of the routed slice, which the back end
# writes (flow/backend.mk).
SLICE_VIEWS := $(SLICE)/dse_slice.lef $(SLICE)/dse_slice_slow.lib $(SLICE)/dse_slice_typ.lib $(SLICE)/dse_slice_fast.lib

SLICE_SYNTH_ENV := DESIGN=dse_slice PERIOD_PS=8474 ABC_DRIVER=sg13g2_buf_4 ABC_LOAD_FF=10 \
  MACRO_LIBERTY= BLACKBOX_MODULES= MACROS=

SLICE_KEY_synth := $(TOOL_VERSIONS) $(call hash,$(SLICE_RTL) flow/synth/synth.tcl flow/lib/kit.tcl flow/lib/names.tcl $(KIT_VIEWS)) $(SLICE_SYNTH_ENV)
SLICE_KEY_floorplan := $(SLICE_KEY_synth) $(call hash,flow/stages/floorplan.tcl flow/lib/kit.tcl flow/lib/tracks.tcl flow/lib/pins.tcl flow/lib/grid.tcl flow/lib/placement.tcl flow/dse_slice/setup.tcl flow/dse_slice/floorplan.tcl)
SLICE_KEY_place := $(SLICE_KEY_floorplan) $(call hash,flow/stages/place.tcl flow/lib/spares.tcl $(wildcard constraints/dse_slice/*.sdc))
SLICE_KEY_timing := $(SLICE_KEY_place) $(call hash,flow/stages/timing.tcl flow/lib/reports.tcl)
SLICE_KEY_image := $(SLICE_KEY_place) $(call hash,flow/stages/image.tcl)
SLICE_KEY_ir := $(SLICE_KEY_place) $(call hash,flow/stages/ir.tcl)

.PHONY: synth-dse_slice floorplan-dse_slice place-dse_slice ir-dse_slice image-dse_slice views-dse_slice check-floorplan-dse_slice early-dse_slice

synth-dse_slice: $(SLICE)/synth.v
floorplan-dse_slice: $(SLICE)/1_floorplan.odb
place-dse_slice: $(SLICE)/2_place.odb $(SLICE)/reports/place_func.txt $(SLICE)/reports/place_shift.txt
ir-dse_slice: $(SLICE)/reports/place_ir.txt
image-dse_slice: $(SLICE)/place.png

views-dse_slice: $(SLICE_VIEWS)

$(SLICE)/%.key: FORCE
	$(call write_stamp,$(SLICE_KEY_$*))

$(SLICE)/synth.v: $(SLICE)/synth.key
	@test -n "$(SLICE_RTL)" || { echo "designs/dse_slice.json lists no sources; give SLICE_RTL"; exit 1; }
	@mkdir -p $(SLICE)/logs
	$(SLICE_SYNTH_ENV) OUT_DIR=$(SLICE) RTL_FILES="$(SLICE_RTL)" \
	$(call measure,$(SLICE)) $(YOSYS) -q -l $(SLICE)/logs/synth.log -c flow/synth/synth.tcl
	@cat $(SLICE)/reports/synth_cells.txt

$(SLICE)/1_floorplan.odb: $(SLICE)/floorplan.key $(SLICE)/synth.v
	$(SLICE_ENV) $(call measure,$(SLICE)) $(OPENROAD) -log $(SLICE)/logs/floorplan.log flow/stages/floorplan.tcl > /dev/null
	@grep -E 'FLW-0003|IFP-010[0-2]' $(SLICE)/logs/floorplan.log

$(SLICE)/2_place.odb: $(SLICE)/place.key $(SLICE)/1_floorplan.odb
	$(SLICE_ENV) $(call measure,$(SLICE)) $(OPENROAD) -log $(SLICE)/logs/place.log flow/stages/place.tcl > /dev/null
	@grep -E 'Design area' $(SLICE)/logs/place.log | tail -1

$(SLICE)/reports/place_%.txt: $(SLICE)/timing.key $(SLICE)/2_place.odb
	@mkdir -p $(@D)
	$(SLICE_ENV) MODE=$* DB=$(SLICE)/2_place.odb REPORT=$@ \
	$(call measure,$(SLICE)) $(OPENROAD) -log $(SLICE)/logs/place_$*.log flow/stages/timing.tcl > /dev/null
	@head -1 $@

$(SLICE)/reports/place_ir.txt: $(SLICE)/ir.key $(SLICE)/2_place.odb
	$(SLICE_ENV) DB=$(SLICE)/2_place.odb REPORT=$@ \
	$(call measure,$(SLICE)) $(OPENROAD) -log $(SLICE)/logs/place_ir.log flow/stages/ir.tcl > /dev/null
	@grep -E 'Net  |Worstcase IR|Percentage' $@

$(SLICE)/place.png: $(SLICE)/image.key $(SLICE)/2_place.odb
	DB=$(SLICE)/2_place.odb IMAGE=$@ $(call measure,$(SLICE)) $(OPENROAD) -gui -log $(SLICE)/logs/image.log flow/stages/image.tcl > /dev/null


check-floorplan-dse_slice: $(SLICE)/2_place.odb
	BLOCK=dse_slice DB=$(SLICE)/2_place.odb $(OPENROAD) scripts/check_floorplan.tcl

early-dse_slice: $(SLICE)/2_place.odb
	signoff run signoff/dse_slice.toml --early $(SLICE)/2_place.odb

# TOP
TOP := build/dse_top
TOP_ENV := BLOCK=dse_top BUILD=$(TOP)

TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dse_top.json"))["files"]))' 2>/dev/null)
TOP_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dse_top.json"))["macros"]))' 2>/dev/null)

SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_VIEWS := $(wildcard $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef $(SRAM_DIR)/lib/$(sram)_*.lib))

TOP_SYNTH_ENV := DESIGN=dse_top PERIOD_PS=8474 ABC_DRIVER=sg13g2_buf_4 ABC_LOAD_FF=10 \
  MACRO_LIBERTY="$(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)" \
  BLACKBOX_MODULES=dse_slice MACROS="$(TOP_MACROS)"

TOP_KEY_synth := $(TOOL_VERSIONS) $(call hash,$(TOP_RTL) flow/synth/synth.tcl flow/lib/kit.tcl flow/lib/names.tcl $(KIT_VIEWS) $(SRAM_VIEWS)) $(TOP_SYNTH_ENV)
TOP_KEY_floorplan := $(TOP_KEY_synth) $(call hash,flow/stages/floorplan.tcl flow/lib/kit.tcl flow/lib/tracks.tcl flow/lib/pins.tcl flow/lib/grid.tcl flow/lib/placement.tcl flow/lib/macros.tcl flow/dse_top/setup.tcl flow/dse_top/floorplan.tcl)
# The flow reads the functional constraints alone. The shift mode's enter
# the timing reports only.
TOP_FLOW_SDC := constraints/dse_top/func.sdc constraints/dse_top/interface.sdc constraints/dse_top/crossings.sdc
TOP_KEY_place := $(TOP_KEY_floorplan) $(call hash,flow/stages/place.tcl flow/lib/spares.tcl flow/dse_top/placement.tcl flow/dse_top/clock.tcl flow/lib/clock.tcl $(TOP_FLOW_SDC))
TOP_KEY_timing := $(TOP_KEY_place) $(call hash,flow/stages/timing.tcl flow/lib/reports.tcl constraints/dse_top/shift.sdc)
TOP_KEY_image := $(TOP_KEY_place) $(call hash,flow/stages/image.tcl)

.PHONY: synth-dse_top floorplan-dse_top place-dse_top image-dse_top check-floorplan-dse_top early-dse_top

synth-dse_top: $(TOP)/synth.v
floorplan-dse_top: $(TOP)/1_floorplan.odb
place-dse_top: $(TOP)/2_place.odb $(TOP)/reports/place_func.txt $(TOP)/reports/place_shift.txt
image-dse_top: $(TOP)/place.png

$(TOP)/%.key: FORCE
	$(call write_stamp,$(TOP_KEY_$*))

$(TOP)/synth.v: $(TOP)/synth.key
	@test -n "$(TOP_RTL)" || { echo "designs/dse_top.json lists no sources; give TOP_RTL"; exit 1; }
	@mkdir -p $(TOP)/logs
	$(TOP_SYNTH_ENV) OUT_DIR=$(TOP) RTL_FILES="$(TOP_RTL)" \
	$(call measure,$(TOP)) $(YOSYS) -q -l $(TOP)/logs/synth.log -c flow/synth/synth.tcl
	@cat $(TOP)/reports/synth_cells.txt

# The slice views are build products, so their dates order the stages. A
# view is replaced only when its content changes.
$(TOP)/1_floorplan.odb: $(TOP)/floorplan.key $(TOP)/synth.v $(SLICE_VIEWS)
	$(TOP_ENV) $(call measure,$(TOP)) $(OPENROAD) -log $(TOP)/logs/floorplan.log flow/stages/floorplan.tcl > /dev/null
	@grep -E 'FLW-0003|IFP-010[0-2]' $(TOP)/logs/floorplan.log

$(TOP)/2_place.odb: $(TOP)/place.key $(TOP)/1_floorplan.odb
	$(TOP_ENV) $(call measure,$(TOP)) $(OPENROAD) -log $(TOP)/logs/place.log flow/stages/place.tcl > /dev/null
	@grep -E 'Design area' $(TOP)/logs/place.log | tail -1

$(TOP)/reports/place_%.txt: $(TOP)/timing.key $(TOP)/2_place.odb
	@mkdir -p $(@D)
	$(TOP_ENV) MODE=$* DB=$(TOP)/2_place.odb REPORT=$@ \
	$(call measure,$(TOP)) $(OPENROAD) -log $(TOP)/logs/place_$*.log flow/stages/timing.tcl > /dev/null
	@head -1 $@

$(TOP)/place.png: $(TOP)/image.key $(TOP)/2_place.odb
	DB=$(TOP)/2_place.odb IMAGE=$@ $(call measure,$(TOP)) $(OPENROAD) -gui -log $(TOP)/logs/image.log flow/stages/image.tcl > /dev/null

check-floorplan-dse_top: $(TOP)/2_place.odb
	BLOCK=dse_top DB=$(TOP)/2_place.odb $(OPENROAD) scripts/check_floorplan.tcl

early-dse_top: $(TOP)/2_place.odb
	signoff run signoff/dse_top.toml --early $(TOP)/2_place.odb

include flow/backend.mk

# LONG BENCH RUNS
# Outside CI. The bench is built with Verilator as the sign-off bench is, with
# the kit's models of the SRAMs and the clock gate cell. bench-wrap runs
# the bench's drop_wrap test on the RTL, which sends frames until
# DROP_COUNT holds at 65,535, about a minute of simulation. bench-seeds runs
# every sign-off bench run from random power-on states, once a seed, on the
# RTL and on the synthesized netlists of both levels.
BENCH_DIR := build/bench
BENCH_SEEDS ?= $(shell seq 1 20)
BENCH_JOBS ?= 4
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
VERILATOR_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -DFUNCTIONAL --x-initial unique --x-assign unique --top-module dse_tb -o bench -j $(BENCH_JOBS)

.PHONY: bench-wrap bench-seeds

$(BENCH_DIR)/rtl/bench: $(TOP_RTL) tb/dse_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR_BENCH) --Mdir $(@D) -Irtl $(BENCH_MODELS) $(TOP_RTL) tb/dse_tb.sv > $(@D)/build.log 2>&1

# Verilator does not run the kit's sequential primitives, so the netlists'
# cells take their function from the kit's Liberty. The clock gate cell has
# none there and keeps its Verilog model.
GATES_SCRIPT = read_liberty -ignore_miss_func -ignore_miss_data_latch \
  $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  read_verilog $^; hierarchy -top dse_top; flatten; opt_clean; write_verilog -noattr $@

$(BENCH_DIR)/gates.v: build/dse_top/synth.v build/dse_slice/synth.v
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(BENCH_DIR)/gates.log -p '$(GATES_SCRIPT)'

$(BENCH_DIR)/gates/bench: $(BENCH_DIR)/gates.v tb/dse_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR_BENCH) --Mdir $(@D) $(BENCH_MODELS) $< tb/dse_tb.sv > $(@D)/build.log 2>&1

bench-wrap: $(BENCH_DIR)/rtl/bench
	status=0; $< +test=drop_wrap +period_ns=8.474 > $(BENCH_DIR)/drop_wrap.log 2>&1 || status=$$?; \
	grep -E '^(note: [0-9]+ frames|ERROR|BENCH)' $(BENCH_DIR)/drop_wrap.log; \
	test $$status -eq 0 && grep -qx 'BENCH PASS' $(BENCH_DIR)/drop_wrap.log

bench-seeds: $(BENCH_DIR)/rtl/bench $(BENCH_DIR)/gates/bench
	SEEDS_JOBS=$(BENCH_JOBS) tb/seeds.sh $(BENCH_DIR)/rtl/bench $(BENCH_DIR)/seeds/rtl $(BENCH_SEEDS)
	SEEDS_JOBS=$(BENCH_JOBS) tb/seeds.sh $(BENCH_DIR)/gates/bench $(BENCH_DIR)/seeds/gates $(BENCH_SEEDS)

# The hold of DROP_COUNT at 65,535 on the RTL and on the top's final
# netlist, from count registers loaded a few drops short of it. The
# sign-off bench cannot load them, since it may not reach inside the design.
.PHONY: drop-hold drop-hold-rtl
drop-hold-rtl:
	DROP_HOLD_DIR=$(CURDIR)/build/drop_hold/rtl bash tb/drop_hold.sh rtl .

drop-hold: drop-hold-rtl $(TOP)/final.v $(SLICE)/final.v
	DROP_HOLD_DIR=$(CURDIR)/build/drop_hold/netlist bash tb/drop_hold.sh netlist $(TOP)/final.v $(SLICE)/final.v

# Each lone reset with one edge split between the registers it reaches, on
# the RTL. The bench forces registers inside the design, so it stays out of
# the sign-off bench.
.PHONY: reset-split
reset-split:
	RESET_SPLIT_DIR=$(CURDIR)/build/reset_split bash tb/reset_split.sh .
