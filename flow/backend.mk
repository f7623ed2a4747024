# BACK END
# From the placed block to the routed database, its GDS and its views, with
# the same stages at both levels. The slice is built first, and the top
# reads its views and GDS.
BACKEND_THREADS := 8
# A Python that imports the klayout module.
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
BACKEND_OPENROAD := openroad -exit -no_init -no_splash -threads $(BACKEND_THREADS)
KIT_CELL_GDS := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/*.gds)
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Each level's macros, merged into its GDS, and their outlines.
SLICE_MACRO_GDS :=
TOP_MACRO_GDS := $(SRAM_GDS) $(SLICE)/final.gds
SLICE_MACRO_LEF :=
TOP_MACRO_LEF := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(SLICE)/dse_slice.lef

# The clocks whose trunk share is measured at each level.
SLICE_CLOCKS := clk_core
TOP_CLOCKS := clk_core clk_pix hclk

# A view replaces the old one only when its content differs, so that the
# next level, which orders its stages by the views' dates, is not rebuilt
# for an unchanged view.
keep_if_same = cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1)

# One corner's Liberty of a level: $(1) level, $(2) prefix, $(3) file
# suffix, $(4) corner.
write_view = $($(2)_ENV) DB=$($(2))/final.odb SPEF=$($(2))/final_$(3).spef CORNER=$(4) LIBERTY=$($(2))/$(1)_$(3).lib.new \
  $(call measure,$($(2))) $(BACKEND_OPENROAD) flow/stages/views.tcl > $($(2))/logs/views_$(3).log \
  || { tail -3 $($(2))/logs/views_$(3).log; exit 1; }; \
  $(call keep_if_same,$($(2))/$(1)_$(3).lib)

# OpenROAD prints Tcl errors on stdout alone, so stdout is the stage's log.
# $(1) is the stage, $(2) the level's variable prefix.
run_stage = $($(2)_ENV) $(call measure,$($(2))) $(BACKEND_OPENROAD) flow/stages/$(1).tcl > $($(2))/logs/$(1).log \
  || { tail -3 $($(2))/logs/$(1).log; exit 1; }

# $(1) is the level (dse_slice, dse_top), $(2) its variable prefix.
define backend_rules
$(2)_KEY_scan := $$($(2)_KEY_place) $$(call hash,flow/stages/scan.tcl flow/$(1)/clock.tcl)
$(2)_KEY_cts := $$($(2)_KEY_scan) $$(call hash,flow/stages/cts.tcl flow/lib/clock.tcl flow/lib/spares.tcl)
$(2)_KEY_repair := $$($(2)_KEY_cts) $$(call hash,flow/stages/repair.tcl)
$(2)_KEY_route := $$($(2)_KEY_repair) $$(call hash,flow/stages/route.tcl flow/stages/route_trunk_check.tcl flow/stages/route_detail.tcl flow/stages/route_antennas.tcl flow/lib/route.tcl)
$(2)_KEY_finish := $$($(2)_KEY_route) $$(call hash,flow/stages/finish.tcl flow/lib/eco.tcl flow/$(1)/eco.tcl flow/stages/finish_final.tcl flow/stages/finish_trunks.tcl flow/stages/finish_fill.tcl)
$(2)_KEY_gds := $$($(2)_KEY_finish) $$(call hash,flow/stages/gds.py $$(KIT_CELL_GDS)) $$(shell klayout -v 2>/dev/null) $$($(2)_MACRO_GDS)
$(2)_KEY_trunk := $$($(2)_KEY_finish) $$(call hash,scripts/clock_trunk_share.tcl)
$(2)_KEY_views := $$($(2)_KEY_finish) $$(call hash,flow/stages/abstract.tcl flow/stages/views.tcl constraints/$(1)/view.sdc)

$(2)_FINAL := $$($(2))/final.odb $$($(2))/final.def $$($(2))/final.v \
  $$($(2))/final_slow.spef $$($(2))/final_typ.spef $$($(2))/final_fast.spef
$(2)_ROUTED := $$($(2))/6_route.odb $$($(2))/routed_slow.spef $$($(2))/routed_typ.spef $$($(2))/routed_fast.spef
$(2)_TRUNK := $$(foreach clock,$$($(2)_CLOCKS),$$($(2))/reports/clock_trunk_share_$$(clock).txt)
$(2)_LIBERTY := $$($(2))/$(1)_slow.lib $$($(2))/$(1)_typ.lib $$($(2))/$(1)_fast.lib

.PHONY: scan-$(1) cts-$(1) route-$(1) final-$(1) gds-$(1) trunk-$(1) backend-$(1) signoff-$(1)

scan-$(1): $$($(2))/3_scan.odb
cts-$(1): $$($(2))/5_repair.odb
route-$(1): $$($(2))/6_route.odb
final-$(1): $$($(2)_FINAL)
gds-$(1): $$($(2))/final.gds
trunk-$(1): $$($(2)_TRUNK)
backend-$(1): $$($(2))/final.gds $$($(2))/$(1).lef $$($(2)_LIBERTY)

$$($(2))/3_scan.odb $$($(2))/scan_chains.txt &: $$($(2))/scan.key $$($(2))/2_place.odb
	$$(call run_stage,scan,$(2))
	@grep -E 'FLW-002[2367]' $$($(2))/logs/scan.log

$$($(2))/4_cts.odb: $$($(2))/cts.key $$($(2))/3_scan.odb
	$$(call run_stage,cts,$(2))
	@grep -hE 'Total number of (Buffers|Sinks)|FLW-00(32|60|63)' $$($(2))/reports/cts_tree.txt $$($(2))/logs/cts.log

$$($(2))/5_repair.odb: $$($(2))/repair.key $$($(2))/4_cts.odb
	$$(call run_stage,repair,$(2))
	@grep -E 'FLW-0030' $$($(2))/logs/repair.log

$$($(2)_ROUTED) &: $$($(2))/route.key $$($(2))/5_repair.odb
	$$(call run_stage,route,$(2))
	@grep -E 'GRT-0018|FLW-00(30|41|64)|FLW-0152' $$($(2))/logs/route.log

$$($(2)_FINAL) &: $$($(2))/finish.key $$($(2)_ROUTED)
	$$(call run_stage,finish,$(2))
	@grep -E 'FLW-00(30|41|52)' $$($(2))/logs/finish.log

$$($(2))/final.gds $$($(2))/final.png &: $$($(2))/gds.key $$($(2))/final.def $$($(2)_MACRO_GDS) $$($(2)_MACRO_LEF)
	DESIGN=$(1) DEF=$$($(2))/final.def GDS=$$($(2))/final.gds IMAGE=$$($(2))/final.png MACRO_GDS="$$($(2)_MACRO_GDS)" MACRO_LEF="$$($(2)_MACRO_LEF)" \
	$$(call measure,$$($(2))) klayout -zz -r flow/stages/gds.py > $$($(2))/logs/gds.log \
	  || { tail -3 $$($(2))/logs/gds.log; exit 1; }
	@grep -E '^gds:' $$($(2))/logs/gds.log

$$($(2))/reports/clock_trunk_share_%.txt: $$($(2))/trunk.key $$($(2))/final.odb
	BLOCK=$(1) CLOCK=$$* DB=$$($(2))/final.odb $$(OPENROAD) scripts/clock_trunk_share.tcl > $$($(2))/logs/clock_trunk_share_$$*.log \
	  || { grep -E '^(FAIL|total)' $$($(2))/logs/clock_trunk_share_$$*.log; exit 1; }
	@cp $$($(2))/logs/clock_trunk_share_$$*.log $$@
	@grep -E '^total' $$@

# The abstract, and each corner's Liberty timed on that corner's extracted
# parasitics in a session that loads only that corner. A stamp records the
# run, so that views kept for an unchanged content are not made again.
$$($(2))/views.stamp: $$($(2))/views.key $$($(2))/final.odb $$($(2))/final_slow.spef $$($(2))/final_typ.spef $$($(2))/final_fast.spef
	DB=$$($(2))/final.odb LEF=$$($(2))/$(1).lef.new $$(call measure,$$($(2))) $$(OPENROAD) -log $$($(2))/logs/abstract.log flow/stages/abstract.tcl > /dev/null
	$$(call keep_if_same,$$($(2))/$(1).lef)
	$$(call write_view,$(1),$(2),slow,slow)
	$$(call write_view,$(1),$(2),typ,typical)
	$$(call write_view,$(1),$(2),fast,fast)
	touch $$@

$$($(2))/$(1).lef $$($(2)_LIBERTY): $$($(2))/views.stamp ;

signoff-$(1): $$($(2))/final.gds $$($(2))/final.odb $$($(2))/synth.v
	signoff run signoff/$(1).toml -j $$(BACKEND_THREADS)

# The clock distribution alone: clock nets and the tree's buffers.
.PHONY: clock-image-$(1)
clock-image-$(1): $$($(2))/clock.png
$$($(2))/clock.png: $$($(2))/final.odb flow/stages/clock_image.tcl
	DB=$$($(2))/final.odb IMAGE=$$@ $$(OPENROAD) -gui -log $$($(2))/logs/clock_image.log flow/stages/clock_image.tcl > /dev/null

# The spare groups over the final placement.
.PHONY: spare-image-$(1)
spare-image-$(1): $$($(2))/spares.png
$$($(2))/spares.png: $$($(2))/final.odb flow/stages/spare_image.tcl
	DB=$$($(2))/final.odb IMAGE=$$@ $$(OPENROAD) -gui -log $$($(2))/logs/spare_image.log flow/stages/spare_image.tcl > /dev/null

# The layout figures that signoff does not measure.
.PHONY: figures-$(1)
figures-$(1): $$($(2)_FINAL)
	bash scripts/figures.sh $(1)

# Metal5 shapes on the reserved tracks, read from the final GDS.
.PHONY: reserved-gds-$(1)
reserved-gds-$(1): $$($(2))/final.gds
	$$(PYTHON_KLAYOUT) scripts/reserved_gds/check.py $$< $(1)

# Antenna ratios in the final GDS with every macro's own wires, by a strict
# form of the kit's deck (scripts/antenna_gds/run.sh).
.PHONY: antenna-gds-$(1)
antenna-gds-$(1): $$($(2))/final.gds
	@mkdir -p $$($(2))/reports
	bash scripts/antenna_gds/run.sh $(1) $$< $$($(2))/antenna_gds $$(BACKEND_THREADS) | tee $$($(2))/reports/antenna_gds.txt
endef

$(eval $(call backend_rules,dse_slice,SLICE))
$(eval $(call backend_rules,dse_top,TOP))
figures-dse_top: $(SLICE_LIBERTY)

# HAND-OFF VIEWS
# GDS, abstract, Liberty at three corners, netlist, parasitics at three
# corners and each mode's constraints, for both levels.
HANDOFF := build/handoff

define handoff_rules
$(2)_HANDOFF := $$(addprefix $$(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1)_slow.lib $(1)_typ.lib $(1)_fast.lib \
  $(1).v $(1)_slow.spef $(1)_typ.spef $(1)_fast.spef $(1)_func.sdc $(1)_shift.sdc)

$$(HANDOFF)/$(1)/$(1).gds: $$($(2))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF)/$(1)/$(1).v: $$($(2))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF)/$(1)/$(1).lef $$(HANDOFF)/$(1)/$(1)_slow.lib $$(HANDOFF)/$(1)/$(1)_typ.lib $$(HANDOFF)/$(1)/$(1)_fast.lib: $$(HANDOFF)/$(1)/%: $$($(2))/%
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF)/$(1)/$(1)_slow.spef $$(HANDOFF)/$(1)/$(1)_typ.spef $$(HANDOFF)/$(1)/$(1)_fast.spef: $$(HANDOFF)/$(1)/$(1)_%.spef: $$($(2))/final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF)/$(1)/$(1)_func.sdc $$(HANDOFF)/$(1)/$(1)_shift.sdc: $$(HANDOFF)/$(1)/$(1)_%.sdc: $$($(2))/final.odb $$(wildcard constraints/$(1)/*.sdc)
	@mkdir -p $$(@D)
	BLOCK=$(1) DB=$$($(2))/final.odb MODE=$$* SDC=$$@ $$(OPENROAD) -log $$($(2))/logs/handoff_$$*.log flow/stages/handoff_sdc.tcl > /dev/null
endef

$(eval $(call handoff_rules,dse_slice,SLICE))
$(eval $(call handoff_rules,dse_top,TOP))

.PHONY: handoff
handoff: $(SLICE_HANDOFF) $(TOP_HANDOFF)
	@ls -l $^

# SUPPLY FEED POINTS
# Regenerates the sign-off feed points of both levels from the top's
# floorplan. The files are committed, so a change shows in the diff.
.PHONY: power-sources
power-sources: $(TOP)/1_floorplan.odb
	DB=$< $(OPENROAD) scripts/power_sources.tcl
	git diff --exit-code signoff/dse_slice.power.toml signoff/dse_top.power.toml

# SCAN SHIFT
# Through every chain of the routed top, the slices' chains included.
.PHONY: scanshift-dse_top
scanshift-dse_top: $(TOP)/final.v $(TOP)/scan_chains.txt $(SLICE)/final.v $(SLICE)/scan_chains.txt
	bash scripts/scanshift/run.sh dse_top $^

# FLAT TIMING
# The top with the slices' netlists and parasitics, at the slow and the
# fast corner, in both modes.
.PHONY: flat-timing
# hclk and the AHB-Lite ports against release 2.0's margin target, on the
# top's final layout with the slices' views.
.PHONY: ahb-margins
ahb-margins: $(TOP)/final.odb $(TOP)/final_slow.spef $(TOP)/final_fast.spef $(SLICE)/dse_slice_slow.lib $(SLICE)/dse_slice_fast.lib
	bash scripts/ahb_margins/run.sh $(TOP) constraints/dse_top/func.sdc build/ahb_margins/report.txt

flat-timing: $(TOP)/final.v $(SLICE)/final.v $(TOP)/final_slow.spef $(TOP)/final_fast.spef $(SLICE)/final_slow.spef $(SLICE)/final_fast.spef
	bash scripts/flat_timing/run.sh $^

# SIGN-OFF
# Both levels from a clean checkout to GDS and views, the whole sign-off
# run of each, and the project's own scripts: the four-state reset check
# on the RTL and the netlists, the scan shift simulations, flat timing
# across the hierarchy, the layout figures, the clock trunk share, the
# reserved tracks and the antenna ratios in the top's GDS, the AHB-Lite
# port margins and the hold bench of DROP_COUNT. The
# slice's sign-off run and scripts go beside the top's back end. Every
# part runs, and the target fails at the end if any part failed. Each
# sign-off run writes its figures to runs/signoff.csv (--record), to be
# committed with the run's record; SIGNOFF_RECORD= compares them instead.
SIGNOFF_RECORD ?= --record
SIGNOFF_PARTS := 3

.PHONY: signoff signoff-run-dse_slice signoff-run-dse_top signoff-scripts-dse_slice signoff-scripts-dse_top
signoff-run-dse_slice signoff-run-dse_top: signoff-run-%:
	signoff run signoff/$*.toml -j $(BACKEND_THREADS) $(SIGNOFF_RECORD)

signoff-run-dse_slice: backend-dse_slice
signoff-run-dse_top: backend-dse_top
signoff-scripts-dse_slice: xcheck xcheck-synth scanshift-dse_slice figures-dse_slice trunk-dse_slice antenna-gds-dse_slice
signoff-scripts-dse_top: xcheck-final scanshift-dse_top flat-timing figures-dse_top trunk-dse_top reserved-gds-dse_top antenna-gds-dse_top drop-hold ahb-margins

signoff:
	$(MAKE) -j 2 backend-dse_slice synth-dse_top
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_PARTS) -O signoff-run-dse_slice signoff-scripts-dse_slice backend-dse_top || status=1; \
	$(MAKE) -k -j $(SIGNOFF_PARTS) -O signoff-run-dse_top signoff-scripts-dse_top || status=1; \
	exit $$status

# SLICE TIMING MODEL
# The top timed with the slices' Liberty against flat timing, slack by
# slack at every slice pin, slow and fast, both modes.
.PHONY: slice-model-check
slice-model-check: $(TOP)/final.v $(SLICE)/final.v $(TOP)/final_slow.spef $(TOP)/final_fast.spef \
  $(SLICE)/final_slow.spef $(SLICE)/final_fast.spef $(SLICE)/dse_slice_slow.lib $(SLICE)/dse_slice_fast.lib
	bash scripts/model_check/run.sh $^
