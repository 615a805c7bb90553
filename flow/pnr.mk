TOP_BUILD := $(BUILD)/top
LPF := constraints/wfs.lpf
DEVICE := --85k --package CABGA381 --speed 8
# seed 1 missed the processing clock on a36dd1e, seed 2 met every clock
SEED ?= 2
OTHER_SEEDS ?= 3 4 5
SEED_JOBS ?= 4
NEXTPNR_THREADS ?= 1
FLOORPLAN ?= flow/floorplan.py
PLACE_ROUTE := --placer static --router router1 $(if $(FLOORPLAN),--pre-place $(FLOORPLAN))
SYNTH_EXTRA ?=

.PHONY: synth pack pnr pnr-seeds bitstream ooc placement-plot crossings crossing-check crossing-check-test

# synthesis
$(TOP_BUILD)/sources.f: flow/rtl.f flow/cells_extra.v $(RTL_SOURCES) $(SYNTH_EXTRA)
	mkdir -p $(TOP_BUILD)
	{ echo "-v $$(yosys-config --datdir)/ecp5/cells_bb.v"; echo "-v flow/cells_extra.v"; cat flow/rtl.f; printf '%s\n' $(SYNTH_EXTRA); } > $@

$(TOP_BUILD)/wfs_top.json: $(TOP_BUILD)/sources.f flow/synth.ys
	sed 's#build/top/#$(TOP_BUILD)/#g' flow/synth.ys > $(TOP_BUILD)/synth.ys
	yosys -q -l $(TOP_BUILD)/synth.log $(TOP_BUILD)/synth.ys
	grep -A60 '=== design hierarchy ===' $(TOP_BUILD)/utilization.txt | grep -E '^ +[0-9]+ +[A-Z]' || true

synth: $(TOP_BUILD)/wfs_top.json

# pin plan and pack
pack: $(TOP_BUILD)/wfs_top.json
	$(PYTHON) tools/pinplan.py
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only -q -l $(TOP_BUILD)/pack.log

# place and route, committed seed
$(TOP_BUILD)/wfs_top.config: $(TOP_BUILD)/wfs_top.json $(LPF)
	rm -f $(TOP_BUILD)/report.json $(TOP_BUILD)/wfs_top_routed.json $@.tmp $(TOP_BUILD)/pnr.failed
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) $(PLACE_ROUTE) --seed $(SEED) --threads $(NEXTPNR_THREADS) \
		--report $(TOP_BUILD)/report.json --detailed-timing-report --textcfg $@.tmp --write $(TOP_BUILD)/wfs_top_routed.json \
		-q -l $(TOP_BUILD)/pnr.log || touch $(TOP_BUILD)/pnr.failed
	$(PYTHON) tools/timing_summary.py $(TOP_BUILD)/report.json --lpf $(LPF) --log $(TOP_BUILD)/pnr.log
	$(PYTHON) tools/pinplan.py --config $@.tmp --routed $(TOP_BUILD)/wfs_top_routed.json
	test ! -e $(TOP_BUILD)/pnr.failed
	mv $@.tmp $@

pnr: $(TOP_BUILD)/wfs_top.config

# the committed seed and three others, every run reported. A seed that has not
# routed after SEED_TIMEOUT seconds is stopped and counts as failed.
SEED_TIMEOUT ?= 4500
SEED_REPORTS := $(foreach s,$(SEED) $(OTHER_SEEDS),$(TOP_BUILD)/seed$(s)/report.json)

$(TOP_BUILD)/seed%/report.json: $(TOP_BUILD)/seeds.json $(LPF)
	mkdir -p $(@D)
	rm -f $(@D)/pnr.log $(@D)/wfs_top.config
	start=$$(date +%s); \
	timeout $(SEED_TIMEOUT) nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) $(PLACE_ROUTE) --seed $* --threads 1 \
		--report $@ --detailed-timing-report --textcfg $(@D)/wfs_top.config --write $(@D)/wfs_top_routed.json -q -l $(@D)/pnr.log; \
	echo "seed $*: nextpnr exit $$?, $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt

# every seed reads one copy of the netlist, so a synthesis during the runs cannot split them
pnr-seeds: $(TOP_BUILD)/wfs_top.json
	rm -f $(SEED_REPORTS)
	cp $< $(TOP_BUILD)/seeds.json
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j$(SEED_JOBS) $(SEED_REPORTS)
	cat $(foreach r,$(SEED_REPORTS),$(dir $(r))runtime.txt)
	$(PYTHON) tools/timing_summary.py --lpf $(LPF) --seeds $(SEED_REPORTS)

# clock crossings of every seed that pnr-seeds routed, against the table of doc/clocks.rst
crossing-check:
	$(PYTHON) tools/crossing_check.py --doc doc/clocks.rst $(foreach s,$(SEED) $(OTHER_SEEDS),$(TOP_BUILD)/seed$(s))

crossings: crossing-check

# crossing check on a two-clock test pair, and on its planted faults
CROSSING_TEST := $(BUILD)/crossing_test
CROSSING_CASES := tests/cases/crossings
CROSSING_RTL := $(addprefix $(CROSSING_CASES)/,pair_sync.sv pair_reset.sv pair_word.sv pair.sv)

$(CROSSING_TEST)/%/report.json: $(CROSSING_RTL) $(CROSSING_CASES)/pair.lpf
	mkdir -p $(@D)
	rm -f $@ $(@D)/wfs_top_routed.json
	yosys -q -l $(@D)/synth.log -p "read_slang $(if $(filter direct,$*),-D PLANT_DIRECT) $(CROSSING_RTL) --top pair; \
		synth_ecp5 -top pair -json $(@D)/pair.json"
	nextpnr-ecp5 $(DEVICE) --json $(@D)/pair.json --lpf $(CROSSING_CASES)/pair.lpf --seed 1 --threads 1 \
		--report $@ $(if $(filter brief,$*),,--detailed-timing-report) --write $(@D)/wfs_top_routed.json -q -l $(@D)/pnr.log

crossing-check-test: $(foreach c,good direct brief,$(CROSSING_TEST)/$(c)/report.json)
	$(PYTHON) tools/crossing_check.py --doc $(CROSSING_CASES)/clocks.rst $(CROSSING_TEST)/good
	$(PYTHON) tools/crossing_check.py --doc $(CROSSING_CASES)/clocks.rst --expect unlisted $(CROSSING_TEST)/direct
	$(PYTHON) tools/crossing_check.py --doc $(CROSSING_CASES)/clocks_tight.rst --expect bound $(CROSSING_TEST)/good
	$(PYTHON) tools/crossing_check.py --doc $(CROSSING_CASES)/clocks_unparsed.rst --expect table $(CROSSING_TEST)/good
	$(PYTHON) tools/crossing_check.py --doc $(CROSSING_CASES)/clocks.rst --expect input $(CROSSING_TEST)/brief
	$(PYTHON) tools/crossing_check.py --doc $(CROSSING_CASES)/clocks.rst --expect input $(CROSSING_TEST)/absent

# bitstream
$(TOP_BUILD)/wfs_top.bit: $(TOP_BUILD)/wfs_top.config
	ecppack --compress --input $< --bit $@

bitstream: $(TOP_BUILD)/wfs_top.bit

# placement picture of the routed design
placement-plot:
	$(PYTHON) tools/placement_plot.py $(TOP_BUILD)/wfs_top_routed.json $(TOP_BUILD)/placement.png

# out-of-context timing of one unit, for example
#   make ooc OOC_MODULES=correlator_lane OOC_FILES="rtl/correlator/correlator_pkg.sv rtl/correlator/correlator_lane.sv"
OOC_MODULES ?= correlator_lane recon_bank
OOC_FILES ?= $(RTL_SOURCES)
OOC_FREQ ?= 160

# The static placer did not converge on a block of a few thousand cells
# (recon_bank ran 30 minutes without a result), so blocks use the heap placer.
OOC_PLACE_ROUTE := --placer heap --router router1

ooc: $(foreach m,$(OOC_MODULES),ooc-$(m))

ooc-%: $(OOC_FILES)
	mkdir -p $(TOP_BUILD)/ooc/$*
	{ echo "-v $$(yosys-config --datdir)/ecp5/cells_bb.v"; echo "-v flow/cells_extra.v"; printf '%s\n' $(OOC_FILES); } > $(TOP_BUILD)/ooc/$*/sources.f
	yosys -q -l $(TOP_BUILD)/ooc/$*/synth.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
		read_slang --keep-hierarchy --empty-blackboxes -f $(TOP_BUILD)/ooc/$*/sources.f --top $*; \
		synth_ecp5 -top $* -nowidelut -json $(TOP_BUILD)/ooc/$*/$*.json; \
		tee -q -o $(TOP_BUILD)/ooc/$*/utilization.txt stat"
	rm -f $(TOP_BUILD)/ooc/$*/report.json
	-nextpnr-ecp5 $(DEVICE) --json $(TOP_BUILD)/ooc/$*/$*.json --out-of-context --freq $(OOC_FREQ) \
		$(OOC_PLACE_ROUTE) --seed $(SEED) --threads 1 --report $(TOP_BUILD)/ooc/$*/report.json \
		-q -l $(TOP_BUILD)/ooc/$*/pnr.log
	$(PYTHON) tools/timing_summary.py $(TOP_BUILD)/ooc/$*/report.json --target $(OOC_FREQ) --log $(TOP_BUILD)/ooc/$*/pnr.log

# every processing unit out of context at OOC_FREQ, one nextpnr each, for example
#   make -j6 ooc-units BUILD=build/timing
UNIT_BUILD := $(BUILD)/units
OOC_UNITS := correlator slope_fit reconstructor integrators command_link frame_control wfs_regs \
	regbus_crossing register_demux reference_builder camera_control
DEPTH_BOUND ?= 8
LANE_ENABLE_BOUND ?= 48

UNIT_FILES_correlator := rtl/correlator/correlator_pkg.sv rtl/correlator/correlator_mean.sv \
	rtl/correlator/correlator_multiplier.sv rtl/correlator/correlator_lane.sv rtl/correlator/correlator.sv
UNIT_FILES_slope_fit := rtl/fit/fit_divider.sv rtl/fit/slope_fit.sv
UNIT_FILES_reconstructor := rtl/ram_1k18.sv rtl/reconstructor/recon_bank.sv rtl/reconstructor/recon_sets.sv \
	rtl/reconstructor/reconstructor.sv
UNIT_FILES_integrators := rtl/core/integrators.sv
UNIT_FILES_command_link := rtl/core/command_link.sv
UNIT_FILES_frame_control := rtl/core/frame_control.sv
UNIT_FILES_wfs_regs := rtl/core/wfs_regs.sv
UNIT_FILES_regbus_crossing := rtl/regbus/regbus_bit_sync.sv rtl/regbus/regbus_reset_sync.sv \
	rtl/regbus/regbus_crossing.sv
UNIT_FILES_register_demux := rtl/register_demux.sv
UNIT_FILES_reference_builder := rtl/core/reference_builder.sv
UNIT_FILES_camera_control := rtl/core/camera_control.sv

.PHONY: ooc-units
.PRECIOUS: $(UNIT_BUILD)/%/netlist.json
.SECONDEXPANSION:

$(UNIT_BUILD)/%/netlist.json: $$(UNIT_FILES_$$*)
	mkdir -p $(@D)
	{ echo "-v $$(yosys-config --datdir)/ecp5/cells_bb.v"; echo "-v flow/cells_extra.v"; printf '%s\n' $(UNIT_FILES_$*); } > $(@D)/sources.f
	yosys -q -l $(@D)/synth.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
		read_slang --keep-hierarchy --empty-blackboxes -f $(@D)/sources.f --top $*; \
		synth_ecp5 -top $* -nowidelut -json $@.tmp; \
		tee -q -o $(@D)/utilization.txt stat"
	mv $@.tmp $@

# a unit that misses its target still writes its summary, the table judges it
$(UNIT_BUILD)/%/summary.txt: $(UNIT_BUILD)/%/netlist.json
	rm -f $(@D)/report.json
	-nextpnr-ecp5 $(DEVICE) --json $< --out-of-context --freq $(OOC_FREQ) $(OOC_PLACE_ROUTE) \
		--seed $(SEED) --threads 1 --report $(@D)/report.json -q -l $(@D)/pnr.log
	-$(PYTHON) tools/timing_summary.py $(@D)/report.json --target $(OOC_FREQ) --log $(@D)/pnr.log > $@.tmp 2>&1
	mv $@.tmp $@

# a second seed on the same netlist, run for the correlator
$(UNIT_BUILD)/%/seed2/summary.txt: $(UNIT_BUILD)/%/netlist.json
	mkdir -p $(@D)
	rm -f $(@D)/report.json
	-nextpnr-ecp5 $(DEVICE) --json $< --out-of-context --freq $(OOC_FREQ) $(OOC_PLACE_ROUTE) \
		--seed 2 --threads 1 --report $(@D)/report.json -q -l $(@D)/pnr.log
	-$(PYTHON) tools/timing_summary.py $(@D)/report.json --target $(OOC_FREQ) --log $(@D)/pnr.log > $@.tmp 2>&1
	mv $@.tmp $@

UNIT_SUMMARIES := $(foreach u,$(OOC_UNITS),$(u)/summary.txt) correlator/seed2/summary.txt

ooc-units: $(addprefix $(UNIT_BUILD)/,$(UNIT_SUMMARIES))
	@printf '%-24s %-20s %8s %9s  %s\n' unit clock target achieved result
	@status=0; for u in $(UNIT_SUMMARIES); do \
		line=$$(grep '^clk_proc ' $(UNIT_BUILD)/$$u) || { line="clk_proc - - no report"; status=1; }; \
		printf '%-24s %s\n' $$(dirname $$u) "$$line"; \
		if grep -q '^error' $(UNIT_BUILD)/$$u; then status=1; fi; \
	done; \
	$(PYTHON) tools/logic_depth.py --bound $(DEPTH_BOUND) --paths 3 --net rst_proc \
		--enable-bound $(LANE_ENABLE_BOUND) --enable-groups 'lanes.*' \
		$(foreach u,$(OOC_UNITS),$(UNIT_BUILD)/$(u)/netlist.json) || status=1; \
	exit $$status
