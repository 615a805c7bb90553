BUILD := build
PYTHON ?= python3

.PHONY: lint test-model test-units docs sim-ci ci release plant-check utilization

RTL_SOURCES = $(shell cat flow/rtl.f)
ECP5_MODELS = $(sort $(wildcard tb/ecp5/*.sv))

lint:
	verilator --lint-only -Wall --timing --top-module wfs_top \
		$(ECP5_MODELS) $(RTL_SOURCES)

test-model:
	$(PYTHON) -m pytest -q tests/model

# the host package is taken from host/ through PYTHONPATH, so no install is needed
HOST_PACKAGE ?= host
HOST_TESTS = PYTHONPATH=$(HOST_PACKAGE) PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/host

.PHONY: test-host test-host-full
test-host:
	$(HOST_TESTS) -m "not slow"

test-host-full:
	$(HOST_TESTS)

# the unit benches build and run in folders of their own, so they can run side
# by side (make -j4 test-units)
UNIT_BENCHES := unit-receiver unit-correlator unit-fit unit-reconstructor unit-control \
	unit-reference-builder unit-camera-control unit-regbus unit-eth-mac unit-net-stack unit-capture
.PHONY: test-units $(UNIT_BENCHES)

test-units: $(UNIT_BENCHES)

unit-receiver:
	$(MAKE) -C tb/unit/receiver
unit-correlator:
	$(PYTHON) tb/unit/correlator/run.py --quick
unit-fit:
	$(PYTHON) tb/unit/fit/run.py
unit-reconstructor:
	$(PYTHON) tb/unit/reconstructor/run.py
unit-control:
	$(MAKE) -C tb/unit/control all
unit-reference-builder:
	$(MAKE) -C tb/unit/reference_builder
unit-camera-control:
	$(MAKE) -C tb/unit/camera_control
unit-regbus:
	$(MAKE) -C tb/unit/regbus
unit-eth-mac:
	$(MAKE) -C tb/unit/eth_mac
unit-net-stack:
	$(MAKE) -C tb/unit/net_stack
unit-capture:
	$(MAKE) -C tb/unit/capture

docs:
	$(PYTHON) tools/check_docs.py
	$(PYTHON) tools/check_constraints.py

plant-check:
	$(PYTHON) tools/plant.py run

include flow/pnr.mk
include tb/gates/test/test.mk
include tb/top/tb.mk
include tb/gates/gates.mk
include tb/top/xstart.mk
include model/murphi/model.mk

ci: lint docs test-model test-host test-units crossing-check-test sim-ci synth pack plant-check

# every release bar, from one clean checkout; make -k release runs the rest when one fails
release: pnr-seeds crossing-check bitstream sim-full sim-coverage sim-gates sim-gates-plant memory-check sim-fourstate

# utilization per unit against the requirements' estimates, from a synthesis that keeps the unit boundaries
utilization: $(TOP_BUILD)/sources.f flow/units.ys
	sed 's#build/top/#$(TOP_BUILD)/#g' flow/units.ys > $(TOP_BUILD)/units.ys
	yosys -q -l $(TOP_BUILD)/units.log $(TOP_BUILD)/units.ys
	$(PYTHON) tools/utilization.py $(TOP_BUILD)/units.txt
