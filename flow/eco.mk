# ECO 1
# Release 1.2 is release 1.1's routed top with the change of eco/ made on
# it. The frozen sources stay as they are: make copies them under build/,
# applies the patches to the copy and synthesizes it with the top's own
# settings, which gives the reference netlist for equivalence. The ECO
# script then edits the frozen top's final database.
ECO := build/dse_top_eco1
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN := $(sort $(shell find rtl tb model tests/cases -type f 2>/dev/null) designs/dse_top.json)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_FINAL := $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v \
  $(ECO)/final_slow.spef $(ECO)/final_typ.spef $(ECO)/final_fast.spef
ECO_LIBERTY := $(ECO)/dse_top_slow.lib $(ECO)/dse_top_typ.lib $(ECO)/dse_top_fast.lib

ECO_KEY_source := $(call hash,$(ECO_FROZEN) $(ECO_PATCHES))
ECO_KEY_synth := $(TOOL_VERSIONS) $(ECO_KEY_source) $(call hash,flow/synth/synth.tcl flow/lib/kit.tcl $(KIT_VIEWS) $(SRAM_VIEWS)) $(TOP_SYNTH_ENV)
ECO_KEY_eco := $(TOP_KEY_finish) $(call hash,flow/dse_top/eco.tcl)
ECO_KEY_gds := $(ECO_KEY_eco) $(call hash,flow/stages/gds.py $(KIT_CELL_GDS)) $(shell klayout -v 2>/dev/null) $(TOP_MACRO_GDS)
ECO_KEY_trunk := $(ECO_KEY_eco) $(call hash,scripts/clock_trunk_share.tcl)
ECO_KEY_views := $(ECO_KEY_eco) $(call hash,flow/stages/abstract.tcl flow/stages/views.tcl constraints/dse_top/view.sdc)

.PHONY: eco-source synth-dse_top_eco1 eco-dse_top_eco1 gds-dse_top_eco1 backend-dse_top_eco1 early-dse_top_eco1 \
  bench-check-eco trunk-dse_top_eco1 figures-dse_top_eco1 reserved-gds-dse_top_eco1 scanshift-dse_top_eco1 \
  flat-timing-eco xcheck-eco xcheck-eco-netlist drop-hold image-dse_top_eco1 signoff-dse_top_eco1 eco-timing \
  signoff-scripts-dse_top_eco1

eco-source: $(ECO_SRC)/applied
synth-dse_top_eco1: $(ECO)/synth.v
eco-dse_top_eco1: $(ECO_FINAL)
gds-dse_top_eco1: $(ECO)/final.gds
backend-dse_top_eco1: $(ECO)/final.gds $(ECO)/dse_top.lef $(ECO_LIBERTY) $(ECO)/scan_chains.txt

$(ECO)/%.key: FORCE
	$(call write_stamp,$(ECO_KEY_$*))

# The copy is laid anew for each change, and any hunk that needs an offset
# or fuzz stops it, so a patch applies exactly where it was made.
$(ECO_SRC)/applied: $(ECO)/source.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO)/logs
	tar cf - $(ECO_FROZEN) | tar xf - -C $(ECO_SRC)
	@test -n "$(ECO_PATCHES)" || { echo "eco/ holds no patch"; exit 1; }
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO)/logs/patch_$$(basename $$patch).log \
	    || { cat $(ECO)/logs/patch_$$(basename $$patch).log; echo "$$patch does not apply"; exit 1; }; \
	  ! grep -E 'offset|fuzz|Reversed|already applied' $(ECO)/logs/patch_$$(basename $$patch).log \
	    || { echo "$$patch does not apply cleanly"; exit 1; }; \
	done
	touch $@

$(ECO_RTL): $(ECO_SRC)/applied ;

$(ECO)/synth.v: $(ECO)/synth.key $(ECO_SRC)/applied
	@mkdir -p $(ECO)/logs
	$(TOP_SYNTH_ENV) OUT_DIR=$(ECO) RTL_FILES="$(ECO_RTL)" \
	$(call measure,$(ECO)) $(YOSYS) -q -l $(ECO)/logs/synth.log -c flow/synth/synth.tcl
	@cat $(ECO)/reports/synth_cells.txt

early-dse_top_eco1: $(ECO)/synth.v
	signoff run signoff/dse_top_eco1.toml --early $(ECO)/synth.v

bench-check-eco: $(ECO_SRC)/applied
	signoff run signoff/dse_top_eco1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS)

# THE CHANGE ON THE ROUTED TOP
$(ECO_FINAL) &: $(ECO)/eco.key $(TOP_FINAL)
	@mkdir -p $(ECO)/logs $(ECO)/reports
	BUILD=$(ECO) START=$(TOP) $(call measure,$(ECO)) $(BACKEND_OPENROAD) flow/dse_top/eco.tcl > $(ECO)/logs/eco.log \
	  || { tail -3 $(ECO)/logs/eco.log; exit 1; }
	@grep -E 'FLW-01(27|30|35|38)|FLW-0041' $(ECO)/logs/eco.log

$(ECO)/scan_chains.txt: $(ECO)/final.odb $(TOP)/scan_chains.txt
	cp $(TOP)/scan_chains.txt $@

$(ECO)/final.gds $(ECO)/final.png &: $(ECO)/gds.key $(ECO)/final.def $(TOP_MACRO_GDS) $(TOP_MACRO_LEF)
	DESIGN=dse_top DEF=$(ECO)/final.def GDS=$(ECO)/final.gds IMAGE=$(ECO)/final.png MACRO_GDS="$(TOP_MACRO_GDS)" MACRO_LEF="$(TOP_MACRO_LEF)" \
	$(call measure,$(ECO)) klayout -zz -r flow/stages/gds.py > $(ECO)/logs/gds.log \
	  || { tail -3 $(ECO)/logs/gds.log; exit 1; }
	@grep -E '^gds:' $(ECO)/logs/gds.log

ECO_ENV := BLOCK=dse_top BUILD=$(ECO)
$(ECO)/views.stamp: $(ECO)/views.key $(ECO_FINAL)
	DB=$(ECO)/final.odb LEF=$(ECO)/dse_top.lef.new $(call measure,$(ECO)) $(OPENROAD) -log $(ECO)/logs/abstract.log flow/stages/abstract.tcl > /dev/null
	$(call keep_if_same,$(ECO)/dse_top.lef)
	$(call write_view,dse_top,ECO,slow,slow)
	$(call write_view,dse_top,ECO,typ,typical)
	$(call write_view,dse_top,ECO,fast,fast)
	touch $@

$(ECO)/dse_top.lef $(ECO_LIBERTY): $(ECO)/views.stamp ;

# The changed area, with the new cells drawn over the routed top.
image-dse_top_eco1: $(ECO)/eco.png
$(ECO)/eco.png: $(ECO)/final.odb flow/stages/eco_image.tcl
	DB=$(ECO)/final.odb IMAGE=$@ $(OPENROAD) -gui -log $(ECO)/logs/eco_image.log flow/stages/eco_image.tcl > /dev/null

# PROJECT SCRIPTS ON THE CHANGED TOP
$(ECO)/reports/clock_trunk_share_%.txt: $(ECO)/trunk.key $(ECO)/final.odb
	BLOCK=dse_top CLOCK=$* DB=$(ECO)/final.odb $(OPENROAD) scripts/clock_trunk_share.tcl > $(ECO)/logs/clock_trunk_share_$*.log \
	  || { grep -E '^(FAIL|total)' $(ECO)/logs/clock_trunk_share_$*.log; exit 1; }
	@cp $(ECO)/logs/clock_trunk_share_$*.log $@
	@grep -E '^total' $@

trunk-dse_top_eco1: $(foreach clock,$(TOP_CLOCKS),$(ECO)/reports/clock_trunk_share_$(clock).txt)

figures-dse_top_eco1: $(ECO_FINAL) $(SLICE_LIBERTY) $(TOP)/1_floorplan.odb
	BUILD=$(ECO) FLOORPLAN_DB=$(TOP)/1_floorplan.odb bash scripts/figures.sh dse_top

reserved-gds-dse_top_eco1: $(ECO)/final.gds
	$(PYTHON_KLAYOUT) scripts/reserved_gds/check.py $< dse_top

scanshift-dse_top_eco1: $(ECO)/final.v $(ECO)/scan_chains.txt $(SLICE)/final.v $(SLICE)/scan_chains.txt
	bash scripts/scanshift/run.sh dse_top $^

flat-timing-eco: $(ECO)/final.v $(SLICE)/final.v $(ECO)/final_slow.spef $(ECO)/final_fast.spef $(SLICE)/final_slow.spef $(SLICE)/final_fast.spef
	bash scripts/flat_timing/run.sh $^

xcheck-eco: $(ECO_SRC)/applied
	XCHECK_SOURCE_ROOT=$(ECO_SRC) XCHECK_DIR=$(ECO)/xcheck/rtl bash scripts/xcheck/run.sh rtl

xcheck-eco-netlist: $(ECO)/final.v $(SLICE)/final.v
	XCHECK_DIR=$(ECO)/xcheck/final bash scripts/xcheck/run.sh netlist $^

signoff-dse_top_eco1: $(ECO)/final.gds $(ECO)/final.odb $(ECO)/synth.v
	signoff run signoff/dse_top_eco1.toml -j $(BACKEND_THREADS)

eco-timing: $(ECO_FINAL) $(TOP_FINAL)
	bash scripts/eco_timing/run.sh $(TOP) $(ECO) $(ECO)/reports/eco_timing.txt

signoff-run-dse_top_eco1: backend-dse_top_eco1 $(ECO)/synth.v
signoff-scripts-dse_top_eco1: xcheck-eco xcheck-eco-netlist scanshift-dse_top_eco1 flat-timing-eco figures-dse_top_eco1 \
  trunk-dse_top_eco1 reserved-gds-dse_top_eco1 eco-timing drop-hold

# The hold at 65,535 on the patched RTL and on the changed top's netlist,
# from count registers loaded a few drops short of it. The sign-off bench
# cannot load them, since it may not reach inside the design.
drop-hold: $(ECO_SRC)/applied $(ECO)/final.v $(SLICE)/final.v
	DROP_HOLD_DIR=$(CURDIR)/$(ECO)/drop_hold/rtl bash $(ECO_SRC)/tb/drop_hold.sh rtl $(ECO_SRC)
	DROP_HOLD_DIR=$(CURDIR)/$(ECO)/drop_hold/netlist bash $(ECO_SRC)/tb/drop_hold.sh netlist $(ECO)/final.v $(SLICE)/final.v

# HAND-OFF VIEWS
# Release 1.2: the slice's views, and the top's from the changed top. The
# comparison with release 1.1's top shows what integration keeps.
$(eval $(call handoff_rules,dse_top,ECO))

.PHONY: handoff handoff-compare
handoff: $(SLICE_HANDOFF) $(ECO_HANDOFF)
	@ls -l $^

handoff-compare: $(ECO_HANDOFF) $(TOP)/dse_top.lef $(TOP)/views.stamp $(TOP_FINAL)
	@mkdir -p $(ECO)/handoff_1_1
	for mode in func shift; do \
	  BLOCK=dse_top DB=$(TOP)/final.odb MODE=$$mode SDC=$(ECO)/handoff_1_1/dse_top_$$mode.sdc \
	    $(OPENROAD) -log $(ECO)/logs/handoff_1_1_$$mode.log flow/stages/handoff_sdc.tcl > /dev/null || exit 1; \
	done
	python3 scripts/eco_views/compare.py $(TOP) $(ECO)/handoff_1_1 $(HANDOFF)/dse_top $(ECO)/reports/views_compare.txt
