SHELL := /bin/bash
BUILD := build/payette_cwd
THREADS := 6
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
RTL := $(wildcard rtl/*.sv)
FLOW_LIB := $(wildcard flow/lib/*.tcl) flow/payette_cwd/setup.tcl
SDC := $(wildcard constraints/*.sdc)

export BUILD_DIR := $(BUILD)
# Yosys's ABC stalls with a long TMPDIR
export TMPDIR := /tmp

.PHONY: handoff-views handoff-views-fault check-upf check-upf-fault synth floorplan place cts route droute final gds signoff-base signoff-base-run \
  iso-sim-hold-fault handoff handoff-compare handoff-compare-fault handoff-lib-fault signoff picture floorplan-picture check-floorplan check-floorplan-fault check-flow-faults early model clean \
  xprop-sim xprop-sim-fault iso-sim iso-sim-fault iso-sim-gate iso-sim-gate-fault scan-sim scan-sim-fault \
  clock-report clock-report-fault design-figures design-figures-fault loop-path loop-path-fault bump-sources bump-sources-fault \
  bench-64 bench-64-fault bench-fit-fault workload-sweep eco-vt-fault

# FLOW
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/grouted.odb
droute: $(BUILD)/routed.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# Synthesis reads only the kit's and the design's settings of the flow library.
$(BUILD)/synth.v: $(RTL) flow/synth.tcl flow/lib/kit.tcl flow/payette_cwd/setup.tcl
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl

$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl flow/payette_cwd/floorplan.tcl flow/payette_cwd/pdn.tcl $(FLOW_LIB)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/placed.odb: $(BUILD)/floorplan.odb flow/place.tcl $(SDC) $(FLOW_LIB)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/cts.odb: $(BUILD)/placed.odb flow/cts.tcl flow/payette_cwd/clock.tcl $(SDC) $(FLOW_LIB)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/grouted.odb: $(BUILD)/cts.odb flow/route.tcl $(SDC) $(FLOW_LIB)
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/route.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/routed.odb: $(BUILD)/grouted.odb flow/droute.tcl $(FLOW_LIB)
	$(OPENROAD) flow/droute.tcl 2>&1 | tee $(BUILD)/droute.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/eco_placed.odb: $(BUILD)/routed.odb flow/eco.tcl flow/eco_apply.tcl flow/eco_lib.tcl $(SDC) $(FLOW_LIB)
	rm -f $(BUILD)/eco_no_access.txt
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/eco.log; test $${PIPESTATUS[0]} -eq 0
	$(OPENROAD) flow/eco_apply.tcl 2>&1 | tee $(BUILD)/eco_apply.log; test $${PIPESTATUS[0]} -eq 0

# The ECO's route runs up to three times. An attempt that stops on DRT-1231 (a pin without an access point, see
# flow/eco_route.tcl) adds the pin to eco_no_access.txt, and the next attempt routes that pin's net again; any other
# failure, or a DRT-1231 line that cannot be read, stops the stage.
$(BUILD)/eco_routed.odb: $(BUILD)/eco_placed.odb flow/eco_route.tcl flow/eco_lib.tcl flow/route_patches.py $(FLOW_LIB)
	for attempt in 1 2 3; do \
	  $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(BUILD)/eco_route_$$attempt.log; \
	  test $${PIPESTATUS[0]} -eq 0 && exit 0; \
	  grep -q 'DRT-1231' $(BUILD)/eco_route_$$attempt.log || exit 1; \
	  sed -n 's/^\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point$$/\1/p' $(BUILD)/eco_route_$$attempt.log \
	    > $(BUILD)/eco_no_access_new.txt; \
	  test -s $(BUILD)/eco_no_access_new.txt || exit 1; \
	  if [ -f $(BUILD)/eco_no_access.txt ] && grep -qxFf $(BUILD)/eco_no_access_new.txt $(BUILD)/eco_no_access.txt; then \
	    echo "eco_route: DRT-1231 again on a pin already listed"; exit 1; fi; \
	  cat $(BUILD)/eco_no_access_new.txt >> $(BUILD)/eco_no_access.txt; \
	done; exit 1

# Threshold swaps on the routed ECO: flow/eco_vt.tcl extracts it and lists the swaps, flow/eco_vt_apply.tcl makes
# them on the database as routed and saves the final database.
$(BUILD)/final.odb: $(BUILD)/eco_routed.odb flow/eco_vt.tcl flow/eco_vt_apply.tcl $(SDC) $(FLOW_LIB)
	$(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(BUILD)/eco_vt.log; test $${PIPESTATUS[0]} -eq 0
	$(OPENROAD) flow/eco_vt_apply.tcl 2>&1 | tee $(BUILD)/eco_vt_apply.log; test $${PIPESTATUS[0]} -eq 0

# The swap stage's setup target is raised to 50 ps, past what threshold swaps give on the worst paths, so the
# stage must stop without a swap list for the final database.
eco-vt-fault: $(BUILD)/eco_routed.odb
	mkdir -p build/eco_vt_fault
	ln -sf $(abspath $(BUILD)/eco_routed.odb) build/eco_vt_fault/eco_routed.odb
	! BUILD_DIR=build/eco_vt_fault ECO_VT_TARGET_PS=50 $(OPENROAD) flow/eco_vt.tcl > build/eco_vt_fault/report.log 2>&1
	grep -E 'threshold swaps: setup -?[0-9.]+ ps is below the target of 50.0 ps' build/eco_vt_fault/report.log
	test ! -e build/eco_vt_fault/eco_vt_swaps.txt

# GDS
# KLayout merges the kit's cell layouts into the final DEF. The fakeram and fakeregfile macros have no layout, so
# their cells stay empty in the GDS.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(KIT)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(@D)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=payette_cwd -rd in_def=$(@D)/$*.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/$*_gds.log; test $${PIPESTATUS[0]} -eq 0
endef

$(BUILD)/%.gds: $(BUILD)/%.odb
	$(stream_gds)

# HAND-OFF VIEWS
# For chip integration: the GDS, the abstract LEF, the netlist, a Liberty timing model and the SPEF for each corner,
# the constraints of each mode and the UPF, in $(BUILD)/handoff. Each corner and each mode is written in a session
# of its own (flow/handoff.tcl). The typical session writes the netlist and, from the same names, the UPF.
HANDOFF := $(BUILD)/handoff
# make handoff writes the views and runs handoff-views-fault, check-upf and check-upf-fault.
handoff: handoff-views handoff-views-fault check-upf check-upf-fault

handoff-views: $(HANDOFF)/payette_cwd_SS.lib $(HANDOFF)/payette_cwd_TT.lib $(HANDOFF)/payette_cwd_FF.lib \
  $(HANDOFF)/payette_cwd_func.sdc $(HANDOFF)/payette_cwd_seam_off.sdc $(HANDOFF)/payette_cwd_shift.sdc $(HANDOFF)/payette_cwd.gds \
  $(HANDOFF)/payette_cwd.upf

$(HANDOFF)/payette_cwd_SS.lib: $(BUILD)/final.odb flow/handoff.tcl flow/handoff_lib.py $(SDC)
	HANDOFF_CORNER=slow $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/handoff_slow.log; test $${PIPESTATUS[0]} -eq 0
$(HANDOFF)/payette_cwd_TT.lib: $(BUILD)/final.odb flow/handoff.tcl flow/handoff_lib.py flow/handoff_upf.tcl upf/payette_cwd.upf $(SDC)
	HANDOFF_CORNER=typical $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/handoff_typical.log; test $${PIPESTATUS[0]} -eq 0
$(HANDOFF)/payette_cwd_FF.lib: $(BUILD)/final.odb flow/handoff.tcl flow/handoff_lib.py $(SDC)
	HANDOFF_CORNER=fast $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/handoff_fast.log; test $${PIPESTATUS[0]} -eq 0
$(HANDOFF)/payette_cwd_%.sdc: $(BUILD)/final.odb flow/handoff.tcl $(SDC)
	HANDOFF_CORNER=typical HANDOFF_MODE=$* $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/handoff_$*.log; test $${PIPESTATUS[0]} -eq 0
$(HANDOFF)/payette_cwd.gds: $(BUILD)/final.gds
	mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/payette_cwd.upf: $(HANDOFF)/payette_cwd_TT.lib
	test -s $@

# The func constraints' session runs in a scratch folder that links the final database, where the name of its view
# is taken by a link to the null device. What write_sdc writes is lost and the view comes out empty, so the session
# must stop on its own check of the views that it wrote.
HANDOFF_FAULT := $(BUILD)/handoff_fault

handoff-views-fault: $(BUILD)/final.odb
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/handoff
	ln -s $(abspath $(BUILD)/final.odb) $(HANDOFF_FAULT)/final.odb
	ln -s /dev/null $(HANDOFF_FAULT)/handoff/payette_cwd_func.sdc
	! BUILD_DIR=$(HANDOFF_FAULT) HANDOFF_CORNER=typical HANDOFF_MODE=func $(OPENROAD) flow/handoff.tcl \
	  > $(HANDOFF_FAULT)/handoff_func.log 2>&1
	grep -F 'hand-off view $(HANDOFF_FAULT)/handoff/payette_cwd_func.sdc is missing or empty' $(HANDOFF_FAULT)/handoff_func.log

# UPF AGAINST THE NETLIST
# The UPF and the netlist of a stage are read together, and every element, supply, isolation signal and clamp that
# the UPF names must be found (scripts/check_upf.tcl). The final stage's pair is the hand-off's. Any other stage's is
# written from its database as the typical hand-off session writes them (scripts/upf_views.tcl).
UPF_STAGE := final
UPF_VIEWS := $(if $(filter final,$(UPF_STAGE)),$(HANDOFF),$(BUILD)/upf_$(UPF_STAGE))
UPF_FAULT := $(BUILD)/upf_fault_$(UPF_STAGE)

$(BUILD)/upf_%/payette_cwd.upf: $(BUILD)/%.odb scripts/upf_views.tcl flow/handoff_upf.tcl upf/payette_cwd.upf
	UPF_STAGE=$* UPF_OUT=$(@D) $(OPENROAD) scripts/upf_views.tcl 2>&1 | tee $(BUILD)/upf_$*.log; test $${PIPESTATUS[0]} -eq 0

check-upf: $(UPF_VIEWS)/payette_cwd.upf
	UPF_NETLIST=$(UPF_VIEWS)/payette_cwd.v UPF_FILE=$< $(OPENROAD) scripts/check_upf.tcl

# The UPF of the RTL, whose PD_SEAM is the instance u_seam, and the stage's UPF with one seam cell renamed must
# each be refused with that element named.
check-upf-fault: $(UPF_VIEWS)/payette_cwd.upf
	mkdir -p $(UPF_FAULT)
	! UPF_NETLIST=$(UPF_VIEWS)/payette_cwd.v UPF_FILE=upf/payette_cwd.upf $(OPENROAD) scripts/check_upf.tcl \
	  > $(UPF_FAULT)/rtl.log 2>&1
	grep -E '^MISS' $(UPF_FAULT)/rtl.log
	grep -Eq '^MISS +every domain element in the netlist .* not found u_seam' $(UPF_FAULT)/rtl.log
	sed '0,/^  u_seam\./s/^  u_seam\./  u_seam.missing_/' $< > $(UPF_FAULT)/renamed.upf
	! cmp -s $< $(UPF_FAULT)/renamed.upf
	! UPF_NETLIST=$(UPF_VIEWS)/payette_cwd.v UPF_FILE=$(UPF_FAULT)/renamed.upf $(OPENROAD) scripts/check_upf.tcl \
	  > $(UPF_FAULT)/renamed.log 2>&1
	grep -E '^MISS' $(UPF_FAULT)/renamed.log
	grep -Eq '^MISS +every domain element in the netlist .* not found u_seam\.missing_' $(UPF_FAULT)/renamed.log

# BOUNDARY COMPARISON
# Each corner's Liberty model, read back into OpenSTA with the func constraints without driving cells, against the flat timing of the
# final database with the SPEF of the same corner (scripts/boundary_compare.tcl). The flat figures are kept, and
# the comparison itself runs every time, so that a failed one is never taken as done.
# COMPARE_ESTIMATE=1 times the flat side on placement estimates, for models written on them.
COMPARE := $(BUILD)/handoff_compare
COMPARE_ESTIMATE :=
STA := sta -no_init -no_splash -exit

handoff-compare: $(COMPARE)/flat_SS.txt $(COMPARE)/flat_TT.txt $(COMPARE)/flat_FF.txt
	status=0; \
	for corner in SS TT FF; do \
	  COMPARE_CORNER=$$corner COMPARE_MODEL=$(HANDOFF)/payette_cwd_$$corner.lib COMPARE_FLAT=$(COMPARE)/flat_$$corner.txt \
	    COMPARE_OUT=$(COMPARE)/$$corner.txt $(STA) scripts/boundary_compare.tcl > $(COMPARE)/$$corner.log 2>&1 || status=1; \
	  grep -v '^Warning' $(COMPARE)/$$corner.log; \
	done; \
	exit $$status

$(COMPARE)/flat_%.txt: $(BUILD)/final.odb $(HANDOFF)/payette_cwd_%.lib scripts/boundary_compare.tcl $(SDC)
	mkdir -p $(COMPARE)
	COMPARE_CORNER=$* COMPARE_DB=$(BUILD)/final.odb COMPARE_OUT=$@ \
	  $(if $(COMPARE_ESTIMATE),,COMPARE_SPEF=$(HANDOFF)/payette_cwd_$*.spef) \
	  $(OPENROAD) scripts/boundary_compare.tcl 2>&1 | tee $(COMPARE)/flat_$*.log; test $${PIPESTATUS[0]} -eq 0

# The cell_rise table of launch_valid is scaled tenfold in a copy of the typical model, by moving each decimal
# point one place, so the comparison must miss its group.
handoff-compare-fault: $(COMPARE)/flat_TT.txt $(HANDOFF)/payette_cwd_TT.lib
	mkdir -p $(COMPARE)/fault
	sed '/pin("launch_valid")/,/}/{/values/s/\([0-9]\)\.\([0-9]\)/\1\2./g}' $(HANDOFF)/payette_cwd_TT.lib \
	  > $(COMPARE)/fault/payette_cwd_TT.lib
	! cmp -s $(HANDOFF)/payette_cwd_TT.lib $(COMPARE)/fault/payette_cwd_TT.lib
	! COMPARE_CORNER=TT COMPARE_MODEL=$(COMPARE)/fault/payette_cwd_TT.lib COMPARE_FLAT=$(COMPARE)/flat_TT.txt \
	  COMPARE_OUT=$(COMPARE)/fault/TT.txt $(STA) scripts/boundary_compare.tcl > $(COMPARE)/fault/report.log 2>&1
	grep -E '^MISS' $(COMPARE)/fault/report.log
	grep -Eq '^MISS +largest difference .* \(launch_out clock-to-out\)' $(COMPARE)/fault/report.log

# The typical model's flat output figures lose those of d2d_tx_flit[113], so flow/handoff_lib.py must stop on them.
handoff-lib-fault: $(HANDOFF)/payette_cwd_TT.lib
	mkdir -p $(COMPARE)/fault
	grep -v ' d2d_tx_flit\[113\] ' $(BUILD)/handoff_outputs_TT.txt > $(COMPARE)/fault/outputs_TT.txt
	! cmp -s $(BUILD)/handoff_outputs_TT.txt $(COMPARE)/fault/outputs_TT.txt
	! python3 flow/handoff_lib.py $(BUILD)/handoff_raw_TT.lib $(COMPARE)/fault/outputs_TT.txt \
	  $(COMPARE)/fault/lib_TT.lib 2> $(COMPARE)/fault/lib.log
	cat $(COMPARE)/fault/lib.log
	grep -q 'pin d2d_tx_flit\[113\]: no flat rise figure' $(COMPARE)/fault/lib.log

# The layout picture of the runs and the README, drawn by KLayout from a stage's DEF
PICTURE_STAGE := placed

picture: $(BUILD)/$(PICTURE_STAGE).odb
	$(PYTHON_EXE) scripts/layout_png.py $(BUILD)/$(PICTURE_STAGE).def runs/$(PICTURE_STAGE).png

# The README's picture for integration: outline, macros, seam region, isolation slice and pins by interface
floorplan-picture: $(BUILD)/$(PICTURE_STAGE).odb
	$(PYTHON_EXE) scripts/layout_png.py --floorplan $(BUILD)/$(PICTURE_STAGE).def runs/floorplan.png

# PROJECT FIGURES
# Skew, insertion delay and clock slew per clock, mode and corner, each corner and mode in a session of its own
FIGURES_STAGE := cts

clock-report: $(BUILD)/$(FIGURES_STAGE).odb
	CLOCK_DB=$(BUILD)/$(FIGURES_STAGE).odb $(OPENROAD) scripts/clock_report.tcl

# The clk_seam tree is removed, so its sinks hang on the clock pin's net and its slew bound must be missed.
clock-report-fault: $(BUILD)/cts.odb
	mkdir -p build/clock_fault
	CLOCK_DB=$(BUILD)/cts.odb CLOCK_FAULT_DB=build/clock_fault/cts.odb $(OPENROAD) tests/cases/clock_tree_fault.tcl
	! CLOCK_DB=build/clock_fault/cts.odb CLOCK_OUT=build/clock_fault CLOCK_CORNERS=slow CLOCK_MODES=func \
	  $(OPENROAD) scripts/clock_report.tcl > build/clock_fault/report.log 2>&1
	grep -E '^MISS +clock slew of clk_seam' build/clock_fault/report.log

design-figures: $(BUILD)/$(FIGURES_STAGE).odb
	FIGURES_DB=$(BUILD)/$(FIGURES_STAGE).odb $(OPENROAD) scripts/design_figures.tcl

# The tracker's launch loop into its commit registers: slack and the farthest cell from each endpoint register
# (design review, row B1). LOOP_SPEF names extracted parasitics; without it the script uses placement estimates.
loop-path: $(BUILD)/$(FIGURES_STAGE).odb
	$(if $(LOOP_SPEF),LOOP_SPEF=$(LOOP_SPEF)) LOOP_DB=$(BUILD)/$(FIGURES_STAGE).odb LOOP_OUT=$(BUILD)/loop_$(FIGURES_STAGE).txt $(OPENROAD) scripts/loop_path.tcl

# The commit registers move 150 um from the logic that feeds them, so on placement estimates the loop's slack and
# its distance bound must both be missed.
loop-path-fault: $(BUILD)/placed.odb
	mkdir -p build/loop_fault
	LOOP_DB=$(BUILD)/placed.odb LOOP_FAULT_DB=build/loop_fault/placed.odb $(OPENROAD) tests/cases/loop_path_fault.tcl
	! LOOP_DB=build/loop_fault/placed.odb $(OPENROAD) scripts/loop_path.tcl > build/loop_fault/report.log 2>&1
	grep -E '^MISS' build/loop_fault/report.log
	grep -Eq '^MISS +loop slack not negative' build/loop_fault/report.log
	grep -Eq '^MISS +loop within 60 um' build/loop_fault/report.log

# Every gate is swapped to SLVT, so the share must be missed.
design-figures-fault: $(BUILD)/placed.odb
	mkdir -p build/figures_fault
	FIGURES_DB=$(BUILD)/placed.odb FIGURES_FAULT_DB=build/figures_fault/placed.odb $(OPENROAD) tests/cases/figures_slvt_fault.tcl
	! FIGURES_DB=build/figures_fault/placed.odb $(OPENROAD) scripts/design_figures.tcl > build/figures_fault/report.log 2>&1
	grep -E '^MISS +SLVT share' build/figures_fault/report.log

# POWER SOURCES
# The bump file is committed with its generator, and made again from the floorplan's grid.
bump-sources: $(BUILD)/floorplan.odb
	$(OPENROAD) scripts/bump_sources.tcl

# The bump array starts at the die corner, so edge bumps have no strap under their pads and no file is written.
bump-sources-fault: $(BUILD)/floorplan.odb
	mkdir -p build/bumps_fault
	! BUMP_ORIGIN_UM="0 25" BUMP_OUT=build/bumps_fault/bumps.toml $(OPENROAD) scripts/bump_sources.tcl > build/bumps_fault/report.log 2>&1
	grep -E 'has no M9 strap' build/bumps_fault/report.log
	test ! -e build/bumps_fault/bumps.toml

# SIGN-OFF
# Everything from a clean checkout to GDS, then the sign-off command and the project's own figures on the final
# database. The clock report reads the parasitics that the sign-off run extracted. Every step runs even after one
# fails, the failed steps are listed in build/signoff-base.failed, and make signoff fails at the end on that list.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, which the record check compares against otherwise.
# No recipe here calls make, because make runs such a line even under -n, and a dry run of older recipes once
# started a sign-off run (runs record of run 20).
SIGNOFF_JOBS := 8
SIGNOFF_OUT := build/signoff/payette_cwd
SIGNOFF_ARGS :=

signoff: signoff-base-run
	$(call signoff_verdict,base)

signoff-base: signoff-base-run
	$(call signoff_verdict,base)

# The run passes only if its list was written at the end of the run and is empty.
signoff_verdict = failed=build/signoff-$(1).failed; \
  if [ ! -f $$failed ]; then echo "signoff-$(1): no list of failed steps"; false; \
  elif [ -s $$failed ]; then echo "signoff-$(1) failed:" $$(cat $$failed); false; \
  else echo "signoff-$(1): every step passed"; fi

signoff-base-run: private FAILED := build/signoff-base.failed
signoff-base-run: $(BUILD)/final.gds
	rm -f $(FAILED) && : > $(FAILED).part
	signoff run signoff/payette_cwd.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff.log; \
	  test $${PIPESTATUS[0]} -eq 0 || echo signoff-run >> $(FAILED).part
	FIGURES_DB=$(BUILD)/final.odb $(OPENROAD) scripts/design_figures.tcl || echo design-figures >> $(FAILED).part
	CLOCK_DB=$(BUILD)/final.odb CLOCK_OUT=build/clock_final CLOCK_SPEF_slow=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  CLOCK_SPEF_fast=$(SIGNOFF_OUT)/parasitics/FF.spef $(OPENROAD) scripts/clock_report.tcl || echo clock-report >> $(FAILED).part
	scripts/scan_sim.sh $(BUILD)/final.v build/scan_final || echo scan-sim >> $(FAILED).part
	scripts/iso_sim_gate.sh $(BUILD)/final.v build/iso_gate_final || echo iso-sim-gate >> $(FAILED).part
	$(call iso_gate_fault,$(BUILD)/final.v,build/iso_gate_final_fault,scripts/iso_sim_gate.sh) \
	  || echo iso-sim-gate-fault >> $(FAILED).part
	LOOP_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef LOOP_DB=$(BUILD)/final.odb LOOP_OUT=$(BUILD)/loop_final.txt \
	  $(OPENROAD) scripts/loop_path.tcl || echo loop-path >> $(FAILED).part
	scripts/launch_rate.sh || echo launch-rate >> $(FAILED).part
	mv $(FAILED).part $(FAILED)

# CHECKS
check-floorplan: $(BUILD)/placed.odb
	CHECK_DB=$(BUILD)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/placed.odb
	signoff run signoff/payette_cwd.toml -j $(THREADS) --out $(BUILD)/signoff_early --early $(BUILD)/placed.odb

# PROTOCOL MODELS
# Each Murphi model becomes a C verifier, built with -mcx16 for its lock-free state set. The seam model runs once
# for each of its eleven scenarios, and ends in quiescent states that rumur would take for deadlock, so its own
# liveness rules stand in for that check. A model that runs past five minutes fails, and scenarios 1 and 2 need
# four threads to finish within that.
MODEL_THREADS := 4
SEAM_SCENARIOS := 0 1 2 3 4 5 6 7 8 9 10

model: build/model/tracker_reserve.pass $(SEAM_SCENARIOS:%=build/model/seam_protocol_%.pass)

build/model/tracker_reserve.c: model/murphi/tracker_reserve.m
	mkdir -p build/model
	rumur --threads $(MODEL_THREADS) --output $@ $<

build/model/seam_protocol_%.m: model/murphi/seam_protocol.m
	mkdir -p build/model
	sed 's/SCENARIO: 0;/SCENARIO: $*;/' $< > $@
	grep -q 'SCENARIO: $*;' $@

build/model/seam_protocol_%.c: build/model/seam_protocol_%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

build/model/%.bin: build/model/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

build/model/%.pass: build/model/%.bin
	timeout 300 ./$< > build/model/$*.log 2>&1; status=$$?; tail -n 12 build/model/$*.log; test $$status -eq 0
	grep -q 'No error found' build/model/$*.log
	touch $@

# OWN SIMULATIONS
# Each check is also run on a copy with a planted fault, and must fail there.
xprop-sim:
	scripts/xprop_sim.sh build/xprop

xprop-sim-fault:
	mkdir -p build/xprop_fault
	sed 's/own_settle_q <= .0;/own_settle_q <= 3'"'"'bxxx;/' rtl/cwd_cfg.sv > build/xprop_fault/cwd_cfg.sv
	! cmp -s rtl/cwd_cfg.sv build/xprop_fault/cwd_cfg.sv
	! scripts/xprop_sim.sh build/xprop_fault/run build/xprop_fault/cwd_cfg.sv

iso-sim:
	scripts/iso_sim.sh build/iso

# Isolation is never asserted in the faulted top, so unknowns from the seam reach the always-on side.
iso-sim-fault:
	mkdir -p build/iso_fault
	sed 's/assign iso_pass = .*/assign iso_pass = 1'"'"'b1;/' rtl/payette_cwd.sv > build/iso_fault/payette_cwd.sv
	! cmp -s rtl/payette_cwd.sv build/iso_fault/payette_cwd.sv
	! scripts/iso_sim.sh build/iso_fault/run build/iso_fault/payette_cwd.sv

# The hold is removed from the isolation register, so the hold case must see the seam's X.
iso-sim-hold-fault:
	mkdir -p build/iso_hold_fault
	sed 's/iso_q <= pwr_iso_en || (iso_q \&\& !hold_release);/iso_q <= pwr_iso_en;/' rtl/cwd_balancer.sv \
	  > build/iso_hold_fault/cwd_balancer.sv
	! cmp -s rtl/cwd_balancer.sv build/iso_hold_fault/cwd_balancer.sv
	! scripts/iso_sim.sh build/iso_hold_fault/run build/iso_hold_fault/cwd_balancer.sv
	grep -E '^hold case: [1-9]' build/iso_hold_fault/run/iso.log

# The same check on the flat netlist of a stage, where the seam is every cell named from u_seam
ISO_STAGE := final
ISO_OUT := build/iso_gate_$(ISO_STAGE)

iso-sim-gate: $(BUILD)/$(ISO_STAGE).odb
	scripts/iso_sim_gate.sh $(BUILD)/$(ISO_STAGE).v $(ISO_OUT)

# The clamp of status_request is renamed into u_seam, as if it stood on VDD_SEAM. Its output is then X under
# isolation, and the balancer's synchronizer behind it must be caught holding X. The arguments are the netlist, the
# fault's folder and the isolation script, so that both releases and their sign-off runs share the steps.
iso_gate_fault = mkdir -p $(2) \
  && sed 's/\\u_clamp_status_request\./\\u_seam.u_clamp_status_request./g' $(1) > $(2)/$(notdir $(1)) \
  && ! cmp -s $(1) $(2)/$(notdir $(1)) \
  && ! $(3) $(2)/$(notdir $(1)) $(2)/run \
  && grep -m 3 -E '^X in flop u_balancer\.' $(2)/run/iso.log

iso-sim-gate-fault: $(BUILD)/$(ISO_STAGE).odb
	$(call iso_gate_fault,$(BUILD)/$(ISO_STAGE).v,$(ISO_OUT)_fault,scripts/iso_sim_gate.sh)

SCAN_STAGE := placed

scan-sim: $(BUILD)/$(SCAN_STAGE).odb
	scripts/scan_sim.sh $(BUILD)/$(SCAN_STAGE).v build/scan_$(SCAN_STAGE)

# The first scan input pin of the netlist is tied low, which cuts its chain.
scan-sim-fault: $(BUILD)/placed.odb
	mkdir -p build/scan_fault
	sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(BUILD)/placed.v > build/scan_fault/placed.v
	! cmp -s $(BUILD)/placed.v build/scan_fault/placed.v
	! scripts/scan_sim.sh build/scan_fault/placed.v build/scan_fault/run

# BENCH AT 64 CORES
# Every run of the sign-off bench, built with the design and its models at 64 cores, one log each in build/tb/bench_64
bench-64:
	scripts/bench_sizes.sh

# The faulted balancer keeps an idle die from starting a sequence when its link returns (design review, row S5), so
# the park run must find the two dies not idle together with the link up.
BENCH_FAULT := build/tb/bench_64_fault

bench-64-fault:
	mkdir -p $(BENCH_FAULT)
	sed 's/(seam_live && link_sync && !link_view_q)/(seam_live \&\& link_sync \&\& !link_view_q \&\& !idle_q)/' rtl/cwd_balancer.sv \
	  > $(BENCH_FAULT)/cwd_balancer.sv
	! cmp -s rtl/cwd_balancer.sv $(BENCH_FAULT)/cwd_balancer.sv
	! BENCH_TESTS=park BENCH_SIZES_BUILD=$(BENCH_FAULT)/run scripts/bench_sizes.sh $(BENCH_FAULT)/cwd_balancer.sv \
	  > $(BENCH_FAULT)/report.log 2>&1
	cat $(BENCH_FAULT)/report.log
	grep -Eq '^park +FAIL .*not idle together with the link up' $(BENCH_FAULT)/report.log

# The faulted tracker shifts the free warps left instead of right in a core's class fit, so the fit run's feedback
# check on partly filled cores must find a fit field above the cores' free resources, at the sign-off bench's
# 32 cores.
FIT_FAULT := build/tb/bench_fit_fault

bench-fit-fault:
	mkdir -p $(FIT_FAULT)
	sed "s/limit = 4'(warps >> (3 + count_class));/limit = 4'(warps << (3 + count_class));/" rtl/cwd_tracker.sv \
	  > $(FIT_FAULT)/cwd_tracker.sv
	! cmp -s rtl/cwd_tracker.sv $(FIT_FAULT)/cwd_tracker.sv
	! BENCH_CORES=32 BENCH_TESTS=fit BENCH_SIZES_BUILD=$(FIT_FAULT)/run scripts/bench_sizes.sh $(FIT_FAULT)/cwd_tracker.sv \
	  > $(FIT_FAULT)/report.log 2>&1
	cat $(FIT_FAULT)/report.log
	grep -Eq '^fit +FAIL .*one 17-warp block on every core: feedback reports fit0 = ' $(FIT_FAULT)/report.log

# WORKLOAD SEED SWEEP
# The workload run at 32 and 64 cores over a fixed list of seeds, and the grid_ends run at each size, outside CI.
# One line per run in build/tb/workload_sweep
workload-sweep:
	scripts/workload_sweep.sh

clean:
	rm -rf $(BUILD) build/model build/xprop build/xprop_fault build/iso build/iso_fault build/iso_gate_* build/scan_* \
  build/scan_fault build/clock_fault build/figures_fault build/bumps_fault build/loop_fault

# The floorplan check must fail on a database with planted faults, and name each of them, and on the placed
# database itself once no pending row excuses its misses.
check-floorplan-fault: $(BUILD)/placed.odb
	$(OPENROAD) tests/cases/floorplan_fault.tcl
	! CHECK_DB=$(BUILD)/placed_fault.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/floorplan_fault.log 2>&1
	grep -E '^MISS|targets missed' $(BUILD)/floorplan_fault.log
	grep -Eq '^MISS +macro orientation and channels' $(BUILD)/floorplan_fault.log
	grep -Eq '^MISS +every clamp in the slice' $(BUILD)/floorplan_fault.log
	grep -Eq '^MISS +clamp enable on pin B' $(BUILD)/floorplan_fault.log
	grep -Eq '^MISS +every scan flop on one chain' $(BUILD)/floorplan_fault.log
	: > $(BUILD)/floorplan_fault_pending
	! CHECK_PENDING=$(BUILD)/floorplan_fault_pending CHECK_DB=$(BUILD)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/floorplan_fault_pending.log 2>&1
	grep -E '^MISS|targets missed' $(BUILD)/floorplan_fault_pending.log

# The flow's four stops, each shown once on a bad input: an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro and an open supply pin. Each run must fail with the flow's own message.
FAULTS := $(BUILD)/flow_faults

check-flow-faults: $(BUILD)/placed.odb
	mkdir -p $(FAULTS)
	! FAULT_SDC=tests/cases/unconstrained_endpoint.sdc $(OPENROAD) tests/cases/check_sdc_fault.tcl > $(FAULTS)/unconstrained.log 2>&1
	grep -A 3 'check_setup is not clean' $(FAULTS)/unconstrained.log
	! FAULT_SDC=tests/cases/unmatched_constraint.sdc $(OPENROAD) tests/cases/check_sdc_fault.tcl > $(FAULTS)/unmatched.log 2>&1
	grep -A 1 'names objects that do not exist' $(FAULTS)/unmatched.log
	! $(OPENROAD) tests/cases/illegal_macro.tcl > $(FAULTS)/macro.log 2>&1
	grep -A 3 'illegal macros' $(FAULTS)/macro.log
	! $(OPENROAD) tests/cases/unconnected_supply.tcl > $(FAULTS)/supply.log 2>&1
	grep -A 1 'supply pins unconnected' $(FAULTS)/supply.log
