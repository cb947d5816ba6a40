# Corydon-NLE build

SHELL := /bin/bash
export TMPDIR := /tmp

ROOT := $(CURDIR)
BUILD := build

# Release 1.0 by default; GRADE=1g25 selects the 1.25 GHz grade
GRADE ?=
LEVEL := corydon_nle$(if $(GRADE),_$(GRADE))
CONFIG := signoff/$(LEVEL).toml
DESIGN_FILE := $(if $(GRADE),design_$(GRADE).json,design.json)
GRADE_SDC := $(if $(GRADE),constraints/corydon_nle_$(GRADE).tcl)
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := tb/cells/ICGx1_ASAP7_75t_L.v $(wildcard tb/macros/*.v) model/nle_ref_pkg.sv tb/corydon_nle_tb.sv
TESTS := $(shell python3 -c 'import json; print(" ".join(a.replace("+test=", "").split()[0] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SEED ?= 1

.PHONY: all bench lint test ci-bench ci-place ci-early ci-floorplan ci-grade signoff scripts-check views clean history-report picture

all: bench

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module corydon_nle $(RTL) tb/cells/*.v tb/macros/*.v

# Testbench with Verilator, one run per test
$(BUILD)/bench/obj/Vcorydon_nle_tb: $(RTL) $(BENCH_FILES)
	mkdir -p $(BUILD)/bench
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	  --top-module corydon_nle_tb -Mdir $(BUILD)/bench/obj $(RTL) $(BENCH_FILES) >$(BUILD)/bench/build.log

bench: $(BUILD)/bench/obj/Vcorydon_nle_tb
	@status=0; \
	for test in $(TESTS); do \
	  echo "bench: $$test"; \
	  if ! $(BUILD)/bench/obj/Vcorydon_nle_tb +test=$$test +seed=$(SEED) +period_ns=$(PERIOD_NS) >$(BUILD)/bench/$$test.log 2>$(BUILD)/bench/$$test.err \
	     || [ "$$(grep -v "^- " $(BUILD)/bench/$$test.log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "bench: $$test FAILED, see $(BUILD)/bench/$$test.log"; status=1; \
	  fi; \
	done; \
	exit $$status

include flow/flow.mk

PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

# Continuous integration: bench with mutants, placement and its checks, and
# the grade's lock and configuration
test: ci-bench ci-place ci-early ci-floorplan ci-grade

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/bench

ci-place: place

ci-grade:
	signoff run signoff/corydon_nle_1g25.toml --only lock,design --out $(BUILD)/ci/grade

ci-early: ci-place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/ci/early

ci-floorplan: ci-place
	ODB=$(PLACED_ODB) openroad -exit -no_init scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)/*

# Full sign-off from a clean checkout: flow to GDS, the sign-off command and
# the project's own checks
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_SDC := $(FLOW_RESULTS)/6_final.sdc
CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
VIEWS := $(BUILD)/views$(if $(GRADE),/$(GRADE))
RELEASED_VIEWS := views$(if $(GRADE),/$(GRADE))

signoff: views
	@status=0; \
	signoff run $(CONFIG) -j 8 --out $(BUILD)/signoff/$(LEVEL) || status=1; \
	$(MAKE) --no-print-directory scripts-check || status=1; \
	exit $$status

scripts-check:
	@status=0; \
	ODB=$(FINAL_ODB) LEF=$(VIEWS)/corydon_nle.lef RELEASED_LEF=views/corydon_nle.lef \
	  openroad -exit -no_init scripts/check_floorplan.tcl || status=1; \
	ODB=$(FINAL_ODB) openroad -exit -no_init scripts/slvt_share.tcl || status=1; \
	$(MAKE) --no-print-directory history-report RUN=$(or $(RUN),$(notdir $(FLOW_WORK))) HISTORY_REPORT=$(HISTORY_WORK)/history_ports.rst || status=1; \
	ODB=$(CTS_ODB) SDC="$(GRADE_SDC) constraints/corydon_nle_func.sdc" openroad -exit -no_init scripts/clock_report.tcl || status=1; \
	scripts/xcheck.sh --period $(PERIOD_NS) || status=1; \
	scripts/xcheck.sh --period $(PERIOD_NS) --netlist $(FLOW_RESULTS)/1_2_yosys.v || status=1; \
	scripts/scan_shift.sh $(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory views-compare || status=1; \
	exit $$status

# History file by read port, from the routed database of run RUN
# Each corner is timed in an OpenROAD session of its own. The last session
# draws the picture in the GUI, so it runs under xvfb-run.
HISTORY_WORK := $(BUILD)/history$(if $(GRADE),/$(GRADE))
HISTORY_REPORT ?= runs/history_ports$(if $(GRADE),_$(GRADE)).rst

history-report:
	@test -n "$(RUN)" || { echo "history-report: FAIL set RUN to the run that made $(FINAL_ODB)"; exit 2; }
	ODB=$(FINAL_ODB) SDC=$(FINAL_SDC) CORNER=slow WORK=$(HISTORY_WORK) openroad -threads 4 -exit -no_init scripts/history_ports.tcl
	ODB=$(FINAL_ODB) SDC=$(FINAL_SDC) CORNER=fast WORK=$(HISTORY_WORK) openroad -threads 4 -exit -no_init scripts/history_ports.tcl
	ODB=$(FINAL_ODB) WORK=$(HISTORY_WORK) RUN=$(RUN) REPORT=$(HISTORY_REPORT) xvfb-run -a openroad -threads 4 -exit -no_init scripts/history_ports.tcl

# Routed picture for runs/, without the power grid
picture:
	ODB=$(FINAL_ODB) PICTURE=runs/routed.png xvfb-run -a openroad -threads 4 -exit -no_init scripts/layout_picture.tcl

# Hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode
# The kit's extraction rules hold one process corner, so the flow's SPEF file
# serves both corners.
views: final
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/corydon_nle.gds
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/corydon_nle_slow.spef
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/corydon_nle_fast.spef
	ODB=$(FINAL_ODB) SDC="$(GRADE_SDC) constraints/corydon_nle_func.sdc" CORNER=slow OUT=$(VIEWS) openroad -threads 4 -exit -no_init flow/views.tcl
	ODB=$(FINAL_ODB) SDC="$(GRADE_SDC) constraints/corydon_nle_func.sdc" CORNER=fast OUT=$(VIEWS) openroad -threads 4 -exit -no_init flow/views.tcl
	ODB=$(FINAL_ODB) SDC="$(GRADE_SDC) constraints/corydon_nle_func.sdc" MODE=func OUT=$(VIEWS) openroad -threads 4 -exit -no_init flow/views.tcl
	ODB=$(FINAL_ODB) SDC="$(GRADE_SDC) constraints/corydon_nle_shift.sdc" MODE=shift OUT=$(VIEWS) openroad -threads 4 -exit -no_init flow/views.tcl

.PHONY: views-compare views-release

# Timing models against flat timing, one corner a session
views-compare:
	CORNER=slow VIEWS=$(VIEWS) ODB=$(FINAL_ODB) openroad -threads 4 -exit -no_init scripts/compare_views.tcl
	CORNER=fast VIEWS=$(VIEWS) ODB=$(FINAL_ODB) openroad -threads 4 -exit -no_init scripts/compare_views.tcl

# Committed LEF and Liberty, refreshed from build/views once they compare clean
views-release: views-compare
	mkdir -p $(RELEASED_VIEWS)
	cp $(VIEWS)/corydon_nle.lef $(VIEWS)/corydon_nle_slow.lib $(VIEWS)/corydon_nle_fast.lib $(RELEASED_VIEWS)/
