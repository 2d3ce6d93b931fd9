# Flow stages of xpic_tx

flow_default_goal := $(.DEFAULT_GOAL)

FLOW_BUILD ?= build/xpic_tx
FLOW_RTL ?= rtl
FLOW_TAPS ?=
# Thread count of every OpenROAD stage, fixed so that runs repeat
FLOW_THREADS ?= 10
OPENROAD ?= openroad
YOSYS ?= yosys

flow_srams := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
flow_sram_views := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
flow_env := FLOW_THREADS=$(FLOW_THREADS) BUILD_DIR=$(FLOW_BUILD) RTL_DIR=$(FLOW_RTL) TAPS=$(FLOW_TAPS)
flow_common := flow/settings.tcl flow/common.tcl
flow_sdc := constraints/xpic_tx_common.sdc constraints/xpic_tx_func.sdc constraints/xpic_tx_shift.sdc
flow_kit := $(flow_srams:%=$(FLOW_BUILD)/kit/%.lib) $(flow_srams:%=$(FLOW_BUILD)/kit/%.lef)
flow_corners := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
flow_routed_spef := $(flow_corners:%=$(FLOW_BUILD)/routed_%.spef)
flow_postrouted_spef := $(flow_corners:%=$(FLOW_BUILD)/postrouted_%.spef)
flow_repaired_spef := $(flow_corners:%=$(FLOW_BUILD)/repaired_%.spef)

# Run one OpenROAD stage: log name, script and any further variables
flow_openroad = mkdir -p $(FLOW_BUILD)/logs && $(flow_env) $(3) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/$(1).log $(2)

# Run a stage that routes on a database with wires: again while it ends with status 3, which it
# gives after listing pins without access point (detailed_route_again in flow/common.tcl) or nets
# whose wires the resizer could not read (flow/postroute.tcl)
flow_openroad_again = rm -f $(FLOW_BUILD)/reports/$(1)_no_access.txt $(FLOW_BUILD)/reports/$(1)_unread_nets.txt; \
  for try in 1 2 3 4 5 6 7 8 9 10 11 12; do status=0; \
  $(call flow_openroad,$(1),$(2),FLOW_STAGE=$(1) $(3)) || status=$$?; [ $$status -eq 3 ] || break; done; exit $$status

# Inputs of each stage, whose content decides whether it runs again
flow_inputs_synth := flow/synth.tcl flow/settings.tcl $(wildcard $(FLOW_RTL)/*.sv) $(flow_kit)
flow_inputs_floorplan := flow/floorplan.tcl $(flow_common) $(FLOW_BUILD)/synth.v $(flow_kit)
flow_inputs_macros := flow/macros.tcl $(flow_common) $(FLOW_BUILD)/floorplan.odb
flow_inputs_pins := flow/pins.tcl flow/pin_order.tcl $(flow_common) $(FLOW_BUILD)/macros.odb
flow_inputs_taps := flow/taps.tcl $(flow_common) $(FLOW_BUILD)/pins.odb
flow_inputs_pdn := flow/pdn.tcl $(flow_common) $(FLOW_BUILD)/taps.odb
flow_inputs_scan := flow/scan.tcl $(flow_common) $(FLOW_BUILD)/pdn.odb
flow_inputs_global := flow/place.tcl flow/units.tcl flow/regions.tcl $(flow_common) $(flow_sdc) $(FLOW_BUILD)/scan.odb
flow_inputs_chains := flow/stitch.tcl $(flow_common) $(FLOW_BUILD)/global.odb
flow_inputs_placed := flow/detail.tcl $(flow_common) $(flow_sdc) $(FLOW_BUILD)/chains.odb
flow_inputs_report := flow/report.tcl $(flow_common) $(flow_sdc) $(FLOW_BUILD)/placed.odb
flow_inputs_cts := flow/cts.tcl flow/clock_balance.tcl $(flow_common) $(flow_sdc) $(flow_kit) $(FLOW_BUILD)/placed.odb
flow_inputs_grouted := flow/groute.tcl flow/clock_balance.tcl $(flow_common) $(flow_sdc) $(flow_kit) $(FLOW_BUILD)/cts.odb
flow_inputs_routed_first := flow/route.tcl $(flow_common) $(FLOW_BUILD)/grouted.odb
flow_inputs_routed_finish := flow/route_finish.tcl $(flow_common) $(FLOW_BUILD)/routed_first.odb
flow_inputs_routed := flow/route_antenna.tcl flow/wires.tcl $(flow_common) $(FLOW_BUILD)/routed_finish.odb
flow_inputs_routed_spef := flow/extract.tcl flow/names.tcl $(flow_common) $(flow_kit) $(FLOW_BUILD)/routed.odb
flow_inputs_postrouted := flow/postroute.tcl flow/mend_clock.tcl flow/mend.tcl flow/scan_walk.tcl flow/clock_balance.tcl flow/cts.tcl flow/wires.tcl flow/names.tcl \
  $(flow_common) $(flow_sdc) $(flow_kit) $(FLOW_BUILD)/routed.odb $(flow_routed_spef)
flow_inputs_postrouted_spef := flow/extract.tcl flow/names.tcl $(flow_common) $(flow_kit) $(FLOW_BUILD)/postrouted.odb
flow_inputs_held := flow/mend_hold.tcl flow/mend.tcl flow/wires.tcl flow/names.tcl $(flow_common) $(flow_sdc) $(flow_kit) $(FLOW_BUILD)/postrouted.odb $(flow_postrouted_spef)
flow_inputs_repaired_antenna := flow/route_antenna.tcl flow/wires.tcl $(flow_common) $(FLOW_BUILD)/held.odb
flow_inputs_repaired := flow/fill.tcl $(flow_common) $(FLOW_BUILD)/repaired_antenna.odb
flow_inputs_repaired_spef := flow/extract.tcl flow/names.tcl $(flow_common) $(flow_kit) $(FLOW_BUILD)/repaired.odb
flow_inputs_repaired_timing := flow/timing.tcl flow/names.tcl $(flow_common) $(flow_sdc) $(flow_kit) $(FLOW_BUILD)/repaired.odb $(flow_repaired_spef)
flow_inputs_final := flow/finish.tcl flow/stream.py $(flow_common) $(FLOW_BUILD)/kit/xpic_tx.lyt $(FLOW_BUILD)/repaired.odb

.PHONY: synth floorplan place place-report cts groute route repair finish check-floorplan check-floorplan-bad flow-force
.PHONY: flow-macros flow-pins flow-taps flow-pdn flow-scan flow-global flow-chains flow-detail

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/pdn.odb
flow-macros: $(FLOW_BUILD)/macros.odb
flow-pins: $(FLOW_BUILD)/pins.odb
flow-taps: $(FLOW_BUILD)/taps.odb
flow-pdn: $(FLOW_BUILD)/pdn.odb
flow-scan: $(FLOW_BUILD)/scan.odb
flow-global: $(FLOW_BUILD)/global.odb
flow-chains: $(FLOW_BUILD)/chains.odb
flow-detail: $(FLOW_BUILD)/placed.odb
place: place-report
cts: $(FLOW_BUILD)/cts.odb
groute: $(FLOW_BUILD)/grouted.odb
route: $(FLOW_BUILD)/routed.odb
repair: $(FLOW_BUILD)/repaired.odb $(FLOW_BUILD)/reports/repaired_timing.txt
finish: $(FLOW_BUILD)/xpic_tx.gds $(FLOW_BUILD)/reports/repaired_timing.txt
place-report: $(FLOW_BUILD)/reports/placed_func.ok $(FLOW_BUILD)/reports/placed_shift.ok

# Record the hash of a stage's inputs, touching the record only when it changes
.SECONDEXPANSION:
$(FLOW_BUILD)/%.inputs: $$(flow_inputs_$$*) flow-force
	@mkdir -p $(@D)
	@sha256sum $(flow_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

flow-force:

# Copy the SRAM Liberty without the 40 ps slew limit of its address and mask pins, which no cell meets
$(FLOW_BUILD)/kit/%.lib: $(flow_sram_views)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# Copy the SRAM LEF with a gate area on every input, so that antenna repair protects them
$(FLOW_BUILD)/kit/%.lef: $(flow_sram_views)/lef/%.lef
	@mkdir -p $(@D)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Copy the KLayout technology with every LEF by absolute path and the metal fill on the kit's fill layers
flow_klayout_lefs := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(abspath $(flow_srams:%=$(FLOW_BUILD)/kit/%.lef))
flow_fill_layers := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'
$(FLOW_BUILD)/kit/xpic_tx.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(flow_kit)
	@mkdir -p $(@D)
	sed -e 's|<base-path>.*</base-path>|<base-path>$(FLOW_HOME)/platforms/sky130hd</base-path>|' \
	    -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(flow_klayout_lefs),<lef-files>$(lef)</lef-files>)|' \
	    -e "s|'via.pin : 68/58')|'via.pin : 68/58';$(flow_fill_layers))|" $< > $@
	@grep -q "met5.FILL" $@

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	$(flow_env) $(YOSYS) -q -l $(FLOW_BUILD)/logs/synth.log -c flow/synth.tcl
	@grep -A1 "Chip area" $(FLOW_BUILD)/reports/synth_stat.txt

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(call flow_openroad,floorplan,flow/floorplan.tcl)

$(FLOW_BUILD)/macros.odb: $(FLOW_BUILD)/macros.inputs
	$(call flow_openroad,macros,flow/macros.tcl)

$(FLOW_BUILD)/pins.odb: $(FLOW_BUILD)/pins.inputs
	$(call flow_openroad,pins,flow/pins.tcl)

$(FLOW_BUILD)/taps.odb: $(FLOW_BUILD)/taps.inputs
	$(call flow_openroad,taps,flow/taps.tcl)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.inputs
	$(call flow_openroad,pdn,flow/pdn.tcl)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.inputs
	$(call flow_openroad,scan,flow/scan.tcl)

$(FLOW_BUILD)/global.odb: $(FLOW_BUILD)/global.inputs
	$(call flow_openroad,global,flow/place.tcl)

$(FLOW_BUILD)/chains.odb: $(FLOW_BUILD)/chains.inputs
	$(call flow_openroad,chains,flow/stitch.tcl)

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/placed.inputs
	$(call flow_openroad,placed,flow/detail.tcl)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.inputs
	$(call flow_openroad,cts,flow/cts.tcl)

$(FLOW_BUILD)/grouted.odb: $(FLOW_BUILD)/grouted.inputs
	$(call flow_openroad,grouted,flow/groute.tcl)

# The detailed route ends at its pass budget (route_passes in the settings). The time limit only
# stops a route that hangs, and fails the stage. Run 17's route took 189 minutes at seven threads,
# and run 18's was still in its twelfth pass after 200 minutes at ten.
FLOW_ROUTE_LIMIT ?= 360
$(FLOW_BUILD)/routed_first.odb: $(FLOW_BUILD)/routed_first.inputs
	@status=0; timeout --signal=TERM $(FLOW_ROUTE_LIMIT)m bash -c '$(call flow_openroad,routed_first,flow/route.tcl)' || status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL detailed route stopped by its time limit of $(FLOW_ROUTE_LIMIT) minutes"; fi; exit $$status

# The markers that the pass budget left, in a stage of their own, so that a change to it does
# not route the design again
$(FLOW_BUILD)/routed_finish.odb: $(FLOW_BUILD)/routed_finish.inputs
	@status=0; timeout --signal=TERM $(FLOW_ROUTE_LIMIT)m bash -c '$(call flow_openroad_again,routed_finish,flow/route_finish.tcl)' || status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL route finish stopped by its time limit of $(FLOW_ROUTE_LIMIT) minutes"; fi; exit $$status

# Antenna repair in up to three rounds, each in a session of its own: stage prefix, first stage
# and its router report, each given without the build folder; the last round's database becomes
# the target and its reports the prefix's
flow_antenna_rounds = rm -f $(FLOW_BUILD)/reports/$(1)_*.status; last=0; \
  for r in 1 2 3; do \
    ( $(call flow_openroad_again,$(1)_$${r},flow/route_antenna.tcl,ROUND=$${r} ANTENNA_PREFIX=$(1) ANTENNA_FROM=$(2) ANTENNA_FROM_DRC=$(3)) ) || exit $$?; \
    last=$$r; grep -q done $(FLOW_BUILD)/reports/$(1)_$$r.status && break; \
  done; \
  cp $(FLOW_BUILD)/reports/$(1)_$${last}_drc.rpt $(FLOW_BUILD)/reports/$(1)_drc.rpt && \
  cp $(FLOW_BUILD)/reports/$(1)_$${last}_antennas.rpt $(FLOW_BUILD)/reports/$(1)_antennas.rpt && \
  cp $(FLOW_BUILD)/$(1)_$$last.odb $@.tmp && mv $@.tmp $@

# The routed stage's router report is reports/route_drc.rpt, which the later stages read
$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/routed.inputs
	@$(call flow_antenna_rounds,routed_antenna,routed_finish,route_finish_drc.rpt) && \
	cp $(FLOW_BUILD)/reports/routed_antenna_drc.rpt $(FLOW_BUILD)/reports/route_drc.rpt

# Extraction runs in a session of its own, which writes SPEF and never a database, because
# it drops the router's patches from the wires it reads. The stages after it read the SPEF.
$(flow_routed_spef) &: $(FLOW_BUILD)/routed_spef.inputs
	$(call flow_openroad,routed_spef,flow/extract.tcl,STAGE=routed)

$(FLOW_BUILD)/postrouted.odb: $(FLOW_BUILD)/postrouted.inputs
	@$(call flow_openroad_again,postrouted,flow/postroute.tcl)

# Extract the mended clock trees in a session of its own, and mend hold on that extraction
$(flow_postrouted_spef) &: $(FLOW_BUILD)/postrouted_spef.inputs
	$(call flow_openroad,postrouted_spef,flow/extract.tcl,STAGE=postrouted)

$(FLOW_BUILD)/held.odb: $(FLOW_BUILD)/held.inputs
	@$(call flow_openroad_again,held,flow/mend_hold.tcl)

$(FLOW_BUILD)/repaired_antenna.odb: $(FLOW_BUILD)/repaired_antenna.inputs
	@$(call flow_antenna_rounds,repaired_antenna,held,held_drc.rpt)

$(FLOW_BUILD)/repaired.odb: $(FLOW_BUILD)/repaired.inputs
	$(call flow_openroad,repaired,flow/fill.tcl)

$(flow_repaired_spef) &: $(FLOW_BUILD)/repaired_spef.inputs
	$(call flow_openroad,repaired_spef,flow/extract.tcl,STAGE=repaired)

$(FLOW_BUILD)/reports/repaired_timing.txt: $(FLOW_BUILD)/repaired_timing.inputs
	$(call flow_openroad,repaired_timing,flow/timing.tcl,STAGE=repaired)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/xpic_tx.gds &: $(FLOW_BUILD)/final.inputs
	$(call flow_openroad,final,flow/finish.tcl)

# Report placed timing in each mode, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an open supply
$(FLOW_BUILD)/reports/placed_%.ok: $(FLOW_BUILD)/report.inputs
	$(call flow_openroad,report_$*,flow/report.tcl,STAGE=placed MODE=$*)
	@touch $@

# Hold the placed design to the floorplan and scan plan
check-floorplan: $(FLOW_BUILD)/placed.odb
	$(call flow_openroad,check_floorplan,scripts/check_floorplan.tcl)

# Show that the floorplan check fails on settings that break the plan
check-floorplan-bad: $(FLOW_BUILD)/placed.odb
	@echo "check_floorplan with tests/cases/floorplan_bad.tcl, expected to fail"
	@if $(call flow_openroad,check_floorplan_bad,scripts/check_floorplan.tcl,FLOORPLAN_SETTINGS=tests/cases/floorplan_bad.tcl) > /dev/null; then \
	  echo "FAIL check_floorplan passed settings that break the plan"; exit 1; fi
	@grep "^FAIL" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	@grep -q "^FAIL macro u_table_h1: .*R90" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	@grep -q "^FAIL macro u_cap_ref_h: .*settings give R0 for MY" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	@grep -q "^FAIL edge gap u_table_h1: north .* (40.0 within" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	@grep -q "^FAIL pins: .*mod_" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	@echo "PASS check_floorplan rejects the turned macro, the old capture orientation, the wrong edge gap and the misplaced pins"

# Setup room at ss for the index rounding ECO, on the stage named by STAGE
.PHONY: eco-room
eco-room:
	$(call flow_openroad,eco_room_$(or $(STAGE),placed),scripts/eco_room.tcl,STAGE=$(or $(STAGE),placed))

# Hand-off views of the revision in FLOW_BUILD, written from its routed database and GDS
# and never rebuilding them, so that the ECO revision's folder serves as it is
handoff_dir := $(FLOW_BUILD)/handoff
handoff_corners := $(flow_corners)
handoff_modes := func shift
handoff_inputs := $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/xpic_tx.gds

.PHONY: handoff check-handoff check-handoff-bad

handoff: $(flow_kit)
	@for input in $(handoff_inputs); do \
	  if [ ! -s $$input ]; then echo "handoff: $$input is missing, build the revision first"; exit 1; fi; \
	done
	rm -rf $(handoff_dir) $(FLOW_BUILD)/handoff_work
	mkdir -p $(handoff_dir)
	cp $(FLOW_BUILD)/final.odb $(handoff_dir)/xpic_tx.odb
	cp $(FLOW_BUILD)/xpic_tx.gds $(handoff_dir)/xpic_tx.gds
	$(call flow_openroad,handoff,flow/handoff.tcl)
	$(foreach corner,$(handoff_corners),$(call flow_openroad,handoff_$(corner),flow/handoff_corner.tcl,CORNER=$(corner)) && ) true
	$(foreach mode,$(handoff_modes),$(call flow_openroad,handoff_$(mode),flow/handoff_sdc.tcl,MODE=$(mode)) && ) true
	$(call flow_openroad,check_handoff,scripts/check_handoff.tcl)
	@ls -l $(handoff_dir)

# Check the views already written
check-handoff:
	$(call flow_openroad,check_handoff,scripts/check_handoff.tcl)

# Show that the view check fails on views that disagree
check-handoff-bad:
	@echo "check_handoff on tests/cases/handoff_bad.sh views, expected to fail"
	bash tests/cases/handoff_bad.sh $(handoff_dir) $(FLOW_BUILD)/handoff_bad
	@if $(call flow_openroad,check_handoff_bad,scripts/check_handoff.tcl,HANDOFF_DIR=$(FLOW_BUILD)/handoff_bad) > /dev/null; then \
	  echo "FAIL check_handoff passed views that disagree"; exit 1; fi
	@grep "^FAIL" $(FLOW_BUILD)/logs/check_handoff_bad.log
	@grep -q "^FAIL abstract pins: .*mod_valid missing" $(FLOW_BUILD)/logs/check_handoff_bad.log
	@grep -q "^FAIL netlist xpic_tx.v ports: .*reg_ack missing" $(FLOW_BUILD)/logs/check_handoff_bad.log
	@grep -q "^FAIL liberty corners" $(FLOW_BUILD)/logs/check_handoff_bad.log
	@grep -q "^FAIL file xpic_tx_shift.sdc: missing" $(FLOW_BUILD)/logs/check_handoff_bad.log
	@echo "PASS check_handoff rejects the missing abstract pin and netlist port, the slow fast-corner model and the missing constraints"

# ECO revision: the patched sources, their synthesis and the ECO stage on the base database
ECO_BUILD ?= build/xpic_tx_eco
eco_patch := eco/xpic_index_round.patch
eco_sources := design.json scripts/run_bench.sh scripts/run_reset_x.sh $(wildcard rtl/*.sv model/*.sv tb/*.sv)
eco_env := FLOW_THREADS=$(FLOW_THREADS) BUILD_DIR=$(ECO_BUILD) BASE_BUILD_DIR=$(FLOW_BUILD)
eco_patched_spef := $(flow_corners:%=$(ECO_BUILD)/patched_%.spef)
eco_spef := $(flow_corners:%=$(ECO_BUILD)/final_%.spef)
flow_inputs_eco := flow/eco.tcl flow/wires.tcl $(flow_common) $(FLOW_BUILD)/final.odb
flow_inputs_eco_patched_spef := flow/extract.tcl flow/names.tcl $(flow_common) $(ECO_BUILD)/patched.odb
flow_inputs_eco_repair := flow/eco_repair.tcl flow/wires.tcl flow/stream.py $(flow_common) $(flow_sdc) $(ECO_BUILD)/patched.odb $(eco_patched_spef) $(ECO_BUILD)/kit/xpic_tx.lyt
flow_inputs_eco_spef := flow/extract.tcl flow/names.tcl $(flow_common) $(ECO_BUILD)/final.odb
flow_inputs_eco_patched_timing := flow/eco_timing.tcl $(flow_common) $(flow_sdc) $(ECO_BUILD)/patched.odb $(eco_patched_spef) $(FLOW_BUILD)/reports/repaired_timing.txt
flow_inputs_eco_timing := flow/eco_timing.tcl $(flow_common) $(flow_sdc) $(ECO_BUILD)/final.odb $(eco_spef) $(FLOW_BUILD)/reports/repaired_timing.txt

# Run one OpenROAD stage of the ECO revision: log name, script and any further variables
eco_openroad = mkdir -p $(ECO_BUILD)/logs && $(eco_env) $(3) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(ECO_BUILD)/logs/$(1).log $(2)

# Run an ECO stage that routes, again while it ends with status 3, as flow_openroad_again does
eco_openroad_again = rm -f $(ECO_BUILD)/reports/$(1)_no_access.txt; for try in 1 2 3 4; do status=0; \
  $(call eco_openroad,$(1),$(2),FLOW_STAGE=$(1) $(3)) || status=$$?; [ $$status -eq 3 ] || break; done; exit $$status

.PHONY: eco eco-sources eco-synth eco-stage eco-bench eco-bench-taps check-eco

# The ECO synthesis runs this file again with the ECO folder as its build folder
ifneq ($(abspath $(ECO_BUILD)),$(abspath $(FLOW_BUILD)))

eco: eco-synth eco-stage check-eco
eco-sources: $(ECO_BUILD)/design.json
eco-synth: $(ECO_BUILD)/synth.v
eco-stage: $(ECO_BUILD)/final.odb $(ECO_BUILD)/reports/patched_timing.txt $(ECO_BUILD)/reports/final_timing.txt

# Copy the sources and apply the patch, failing on any hunk that does not apply exactly
$(ECO_BUILD)/src/design.json: $(eco_patch) $(eco_sources)
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src/scripts
	cp -r rtl model tb design.json $(ECO_BUILD)/src/
	cp scripts/run_bench.sh scripts/run_reset_x.sh $(ECO_BUILD)/src/scripts/
	@if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_BUILD)/src -i $(abspath $(eco_patch)); then \
	  rm -f $@; echo "FAIL $(eco_patch) does not apply to the present sources" >&2; exit 1; fi

# Point the design description at the patched copy, for sign-off of the ECO revision
$(ECO_BUILD)/design.json: $(ECO_BUILD)/src/design.json
	sed -e 's#"\(rtl\|model\|tb\)/#"$(ECO_BUILD)/src/\1/#g' $< > $@
	@grep -q '"$(ECO_BUILD)/src/rtl/xpic_index.sv"' $@

# Synthesize the patched RTL with the base flow's script and kit copies
$(ECO_BUILD)/synth.v $(ECO_BUILD)/kit/xpic_tx.lyt &: $(ECO_BUILD)/design.json flow/synth.tcl flow/settings.tcl
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) FLOW_RTL=$(ECO_BUILD)/src/rtl $(ECO_BUILD)/synth.v $(ECO_BUILD)/kit/xpic_tx.lyt

$(ECO_BUILD)/%.inputs: $$(flow_inputs_$$*) flow-force
	@mkdir -p $(@D)
	@sha256sum $(flow_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patch the routed base database
$(ECO_BUILD)/patched.odb: $(ECO_BUILD)/eco.inputs
	@$(call eco_openroad_again,eco,flow/eco.tcl)

# Extract the patched database in a session of its own, repair the timing of the paths through
# the new cells on its parasitics, and stream the repaired ECO revision
$(eco_patched_spef) &: $(ECO_BUILD)/eco_patched_spef.inputs
	$(call eco_openroad,patched_spef,flow/extract.tcl,STAGE=patched)

$(ECO_BUILD)/final.odb $(ECO_BUILD)/xpic_tx.gds &: $(ECO_BUILD)/eco_repair.inputs
	@$(call eco_openroad_again,eco_repair,flow/eco_repair.tcl)

# Extract the ECO revision and time both ECO databases against the base revision
$(eco_spef) &: $(ECO_BUILD)/eco_spef.inputs
	$(call eco_openroad,final_spef,flow/extract.tcl,STAGE=final)

$(ECO_BUILD)/reports/patched_timing.txt: $(ECO_BUILD)/eco_patched_timing.inputs
	$(call eco_openroad,patched_timing,flow/eco_timing.tcl,STAGE=patched)

$(ECO_BUILD)/reports/final_timing.txt: $(ECO_BUILD)/eco_timing.inputs
	$(call eco_openroad,final_timing,flow/eco_timing.tcl,STAGE=final)

# Run the testbench on the patched copy, with the kit's SRAM read and with unknown data on a collision
eco-bench: $(ECO_BUILD)/src/design.json
	bash $(ECO_BUILD)/src/scripts/run_bench.sh
	bash $(ECO_BUILD)/src/scripts/run_bench.sh --sram-x

# Run the testbench on the patched copy at one, two and three taps
eco-bench-taps: $(ECO_BUILD)/src/design.json
	@status=0; for taps in 1 2 3; do TAPS=$$taps bash $(ECO_BUILD)/src/scripts/run_bench.sh || status=1; done; exit $$status

# Count the cells that the ECO and its repair added and moved against the base database
check-eco: $(ECO_BUILD)/final.odb
	BASE_DB=$(FLOW_BUILD)/final.odb ECO_DB=$(ECO_BUILD)/final.odb $(OPENROAD) -exit -no_init -threads 1 \
	  -log $(ECO_BUILD)/logs/check_eco.log scripts/count_eco.tcl
endif

.DEFAULT_GOAL := $(flow_default_goal)
