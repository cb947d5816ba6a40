# Corydon-NLE build

SHELL := /bin/bash
export TMPDIR := /tmp

ROOT := $(CURDIR)
BUILD := build

# Release 1.0 by default; GRADE=1g25 selects the 1.25 GHz grade, and
# ECO=eco1 the release 1.2 ECO of either grade
GRADE ?=
ECO ?=
LEVEL := corydon_nle$(if $(GRADE),_$(GRADE))$(if $(ECO),_$(ECO))
CONFIG := signoff/$(LEVEL).toml
DESIGN_FILE := design$(if $(GRADE),_$(GRADE))$(if $(ECO),_$(ECO)).json
GRADE_SDC := $(if $(GRADE),constraints/corydon_nle_$(GRADE).tcl) $(if $(ECO),constraints/corydon_nle_$(ECO).tcl)
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
BENCH_FILES := tb/cells/ICGx1_ASAP7_75t_L.v $(wildcard tb/macros/*.v) \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
TESTS := $(shell python3 -c 'import json; print(" ".join(a.replace("+test=", "").split()[0] for a in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))')
SEED ?= 1
BENCH_WORK := $(BUILD)/bench$(if $(ECO),_$(ECO))

.PHONY: all bench lint test ci-bench ci-place ci-early ci-floorplan ci-grade ci-eco ci-eco-early signoff signoff-level scripts-check views clean history-report picture

all: bench

# Release 1.2 sources
# The released RTL, bench and model are copied to build/eco1/src and the
# patches in eco/ applied there. The copy is made again when the content of
# a released file or a patch changes.
ECO_SRC := $(BUILD)/eco1/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

ECO_STAMP := $(ECO_SRC).inputs

.PHONY: eco-src FORCE
eco-src: $(ECO_STAMP)

$(ECO_STAMP): FORCE
	@mkdir -p $(BUILD)/eco1; \
	new=$(ECO_STAMP).new.$$$$; \
	sha256sum rtl/* tb/*.sv tb/cells/* tb/macros/* model/* $(ECO_PATCHES) >$$new; \
	if [ -d $(ECO_SRC) ] && cmp -s $$new $(ECO_STAMP); then \
	  echo "eco-src: the patched sources are up to date"; rm $$new; \
	else \
	  rm -rf $(ECO_SRC) $(ECO_STAMP) && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC)/ \
	  && for patch in $(ECO_PATCHES); do echo "eco-src: applying $$patch"; patch -s -p1 -d $(ECO_SRC) <$$patch || exit 1; done \
	  && mv $$new $(ECO_STAMP); \
	fi

BENCH_INPUTS := $(if $(ECO),$(ECO_STAMP),$(RTL) $(BENCH_FILES))

# RTL lint
lint: $(if $(ECO),$(ECO_STAMP))
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module corydon_nle $(RTL) tb/cells/*.v tb/macros/*.v

# Testbench with Verilator, one run per test
$(BENCH_WORK)/obj/Vcorydon_nle_tb: $(BENCH_INPUTS)
	mkdir -p $(BENCH_WORK)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	  --top-module corydon_nle_tb -Mdir $(BENCH_WORK)/obj $(RTL) $(BENCH_FILES) >$(BENCH_WORK)/build.log

bench: $(BENCH_WORK)/obj/Vcorydon_nle_tb
	@status=0; \
	for test in $(TESTS); do \
	  echo "bench: $$test"; \
	  if ! $(BENCH_WORK)/obj/Vcorydon_nle_tb +test=$$test +seed=$(SEED) +period_ns=$(PERIOD_NS) >$(BENCH_WORK)/$$test.log 2>$(BENCH_WORK)/$$test.err \
	     || [ "$$(grep -v "^- " $(BENCH_WORK)/$$test.log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "bench: $$test FAILED, see $(BENCH_WORK)/$$test.log"; status=1; \
	  fi; \
	done; \
	exit $$status

include flow/flow.mk

PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

# Continuous integration: the released bench, the release 1.2 bench with
# coverage and mutants on the patched RTL, placement and its checks, the
# grades' configurations, the ECO constraints on the resynthesized netlist,
# and the DRC stand-in's marker comparison on its cases
test: ci-bench ci-eco ci-place ci-early ci-floorplan ci-grade ci-eco-early drc-windows-test

ci-bench:
	signoff run signoff/corydon_nle.toml --only lock,design,bench --out $(BUILD)/ci/bench

ci-eco: $(ECO_STAMP)
	signoff run signoff/corydon_nle_eco1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/eco1_bench

ci-place: place

ci-grade: $(ECO_STAMP)
	signoff run signoff/corydon_nle_1g25.toml --only lock,design --out $(BUILD)/ci/grade
	signoff run signoff/corydon_nle_1g25_eco1.toml --only lock,design --out $(BUILD)/ci/1g25_eco1

ECO_SYNTH_NETLIST := $(BUILD)/flow/eco1/results/asap7/corydon_nle/eco1/1_2_yosys.v

ci-eco-early:
	$(MAKE) --no-print-directory synth ECO=eco1
	signoff run signoff/corydon_nle_eco1.toml --early $(ECO_SYNTH_NETLIST) --out $(BUILD)/ci/eco1_early
	signoff run signoff/corydon_nle_1g25_eco1.toml --early $(ECO_SYNTH_NETLIST) --out $(BUILD)/ci/1g25_eco1_early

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
VIEWS := $(BUILD)/views$(if $(or $(GRADE),$(ECO)),/$(FLOW_VARIANT))
RELEASED_VIEWS := views$(if $(or $(GRADE),$(ECO)),/$(FLOW_VARIANT))

# Every level, or the one that GRADE and ECO select
ALL_LEVELS := corydon_nle corydon_nle_1g25 corydon_nle_eco1 corydon_nle_1g25_eco1
LEVELS ?= $(if $(or $(GRADE),$(ECO)),$(LEVEL),$(ALL_LEVELS))

signoff:
	@status=0; \
	for level in $(LEVELS); do \
	  case $$level in \
	    corydon_nle) vars="GRADE= ECO=" ;; \
	    corydon_nle_1g25) vars="GRADE=1g25 ECO=" ;; \
	    corydon_nle_eco1) vars="GRADE= ECO=eco1" ;; \
	    corydon_nle_1g25_eco1) vars="GRADE=1g25 ECO=eco1" ;; \
	    *) echo "signoff: FAIL unknown level $$level"; status=1; continue ;; \
	  esac; \
	  echo "signoff: level $$level"; \
	  if ! $(MAKE) --no-print-directory signoff-level $$vars; then \
	    echo "signoff: FAIL level $$level"; status=1; \
	  fi; \
	done; \
	exit $$status

signoff-level: views
	@status=0; \
	signoff run $(CONFIG) -j 8 --release --out $(BUILD)/signoff/$(LEVEL) || status=1; \
	$(MAKE) --no-print-directory scripts-check || status=1; \
	exit $$status

# The ECO levels are compared with their grade's released database
START_ODB := $(if $(ECO),$(abspath $(BUILD))/flow/$(if $(GRADE),$(GRADE),base)/results/asap7/corydon_nle/$(if $(GRADE),$(GRADE),base)/6_final.odb)
XCHECK_SOURCE := $(if $(ECO),--source $(ECO_SRC))
# The ID register reads version 2 from release 1.2 (doc/interface.rst)
XCHECK_ID := $(if $(ECO),--id 4E4C0204)

scripts-check:
	@status=0; \
	ODB=$(FINAL_ODB) LEF=$(VIEWS)/corydon_nle.lef RELEASED_LEF=views/corydon_nle.lef $(if $(ECO),START_ODB=$(START_ODB)) \
	  openroad -exit -no_init scripts/check_floorplan.tcl || status=1; \
	ODB=$(FINAL_ODB) openroad -exit -no_init scripts/slvt_share.tcl || status=1; \
	$(if $(ECO),ODB=$(FINAL_ODB) REPORT=$(BUILD)/spares_$(FLOW_VARIANT).rst openroad -exit -no_init scripts/spare_report.tcl || status=1;) \
	$(if $(ECO),python3 scripts/frozen_except.py --check $(or $(GRADE),base) || status=1;) \
	$(MAKE) --no-print-directory history-report RUN=$(or $(RUN),$(notdir $(FLOW_WORK))) HISTORY_REPORT=$(HISTORY_WORK)/history_ports.rst || status=1; \
	ODB=$(CTS_ODB) SDC="$(GRADE_SDC) constraints/corydon_nle_func.sdc" openroad -exit -no_init scripts/clock_report.tcl || status=1; \
	scripts/xcheck.sh --period $(PERIOD_NS) $(XCHECK_ID) $(XCHECK_SOURCE) --out $(BUILD)/scripts/xcheck_$(FLOW_VARIANT) || status=1; \
	scripts/xcheck.sh --period $(PERIOD_NS) $(XCHECK_ID) --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  --out $(BUILD)/scripts/xcheck_gate_$(FLOW_VARIANT) || status=1; \
	scripts/scan_shift.sh --out $(BUILD)/scansim/$(FLOW_VARIANT) $(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory views-compare || status=1; \
	exit $$status

# History file by read port, from the routed database of run RUN
# Each corner is timed in an OpenROAD session of its own. The last session
# draws the picture in the GUI, so it runs under xvfb-run.
HISTORY_WORK := $(BUILD)/history$(if $(or $(GRADE),$(ECO)),/$(FLOW_VARIANT))
HISTORY_REPORT ?= runs/history_ports$(if $(or $(GRADE),$(ECO)),_$(FLOW_VARIANT)).rst

history-report:
	@test -n "$(RUN)" || { echo "history-report: FAIL set RUN to the run that made $(FINAL_ODB)"; exit 2; }
	ODB=$(FINAL_ODB) SDC=$(FINAL_SDC) CORNER=slow WORK=$(HISTORY_WORK) openroad -threads 4 -exit -no_init scripts/history_ports.tcl
	ODB=$(FINAL_ODB) SDC=$(FINAL_SDC) CORNER=fast WORK=$(HISTORY_WORK) openroad -threads 4 -exit -no_init scripts/history_ports.tcl
	ODB=$(FINAL_ODB) WORK=$(HISTORY_WORK) RUN=$(RUN) REPORT=$(HISTORY_REPORT) xvfb-run -a openroad -threads 4 -exit -no_init scripts/history_ports.tcl

# Whole-die DRC stand-in (scripts/drc_windows/standin.sh): the flow's deck on
# all 247 windows of the level's GDS; an ECO level is compared with its
# grade's released layout. Needs the level's signoff run for the stock list.
DRC_LEVEL := $(FLOW_VARIANT)
DRC_REFERENCE := $(if $(ECO),$(if $(GRADE),$(GRADE),base))

drc-standin: final
	scripts/drc_windows/standin.sh $(DRC_LEVEL) $(DRC_REFERENCE)

drc-windows-test:
	@python=$${PYTHON_EXE:-python3}; \
	$$python scripts/drc_windows/new_markers.py tests/cases/drc_windows/same tests/cases/drc_windows/reference \
	  --stock tests/cases/drc_windows/stock.txt >/dev/null || { echo "drc-windows-test: FAIL on equal markers"; exit 1; }; \
	if $$python scripts/drc_windows/new_markers.py tests/cases/drc_windows/planted tests/cases/drc_windows/reference \
	  --stock tests/cases/drc_windows/stock.txt >/dev/null; then echo "drc-windows-test: FAIL the planted marker passed"; exit 1; fi; \
	echo "drc-windows-test: PASS (equal markers pass, a planted M2.S.6 marker fails)"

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
