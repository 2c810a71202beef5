# Arbon-EKD build

DESIGN := arbon_ekd
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_GRADE ?=
SIGNOFF_NAME ?= $(DESIGN)
SIGNOFF_THREADS ?= $(THREADS)
export BUILD_DIR THREADS RTL_FILES FLOW_HOME FLOW_GRADE

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -no_init -no_splash -exit
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# Release 1.1 is a functional ECO on release 1.0's final database. The
# patches in eco/ apply to a copy of the RTL, bench and design description,
# and the ECO's layout is built in a folder of its own from release 1.0's, at
# a fixed thread count so that it repeats exactly.
ECO_NAME := arbon_ekd_eco
ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS := $(ECO_DIR)/logs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/$(ECO_NAME).toml
ECO_THREADS := 12
ECO_RTL = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)

.PHONY: synth floorplan pdn place image check-floorplan scan-sim reset-sim early bench model-test ci FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
image: $(BUILD_DIR)/4_place.png

# Stage inputs, by content
PLATFORM_TCL := flow/platform.tcl flow/settings.tcl $(FLOW_GRADE)
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/settings.tcl $(FLOW_GRADE)
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(PLATFORM_TCL) constraints/arbon_ekd_func.sdc
PDN_INPUTS := $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl $(PLATFORM_TCL)
PLACE_INPUTS := $(BUILD_DIR)/3_pdn.odb flow/place.tcl flow/place_report.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(PLATFORM_TCL) constraints/arbon_ekd_func.sdc

# Rewrite a stamp only when the hash of its inputs changes, so a stage reruns
# on a change of content and not of date
define hash_inputs
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Fail a stage whose constraints name something that does not exist
define check_log
	@! grep -E '^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)' $(1) || \
	  { echo "$(1): a constraint matches nothing"; exit 1; }
endef

$(STAMPS)/synth.hash: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.hash: $(BUILD_DIR)/1_synth.v FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))

$(STAMPS)/pdn.hash: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call hash_inputs,$(PDN_INPUTS))

$(STAMPS)/place.hash: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call hash_inputs,$(PLACE_INPUTS))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(BUILD_DIR)/synth_units_summary.txt

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log
	$(call check_log,$(LOGS)/2_floorplan.log)

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(BUILD_DIR)/4_place.odb: $(STAMPS)/place.hash
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log
	$(call check_log,$(LOGS)/4_place.log)

# Draw any stage database, such as 6_final.png from 6_final.odb
$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/image.tcl flow/image.py
	IMAGE_DB=$< $(OPENROAD) flow/image.tcl 2>&1 | tee $(LOGS)/$*_image.log
	IMAGE_DB=$< klayout -zz -r flow/image.py 2>&1 | tee -a $(LOGS)/$*_image.log

check-floorplan: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

scan-sim: $(BUILD_DIR)/4_place.odb scripts/scan_shift_sim.tcl scripts/scan_shift_sim.sv
	$(OPENROAD) scripts/scan_shift_sim.tcl

# Four-state reset simulation of the final netlist in Icarus
reset-sim: $(BUILD_DIR)/6_final.odb scripts/reset_sim.tcl scripts/reset_sim.sv
	RESET_DB=$< $(OPENROAD) scripts/reset_sim.tcl

# Clock tree, routing, timing ECO, fill and GDS
.PHONY: cts grt route eco final gds views views-1.0 views-1.1 layout-views signoff-scripts signoff

cts: $(BUILD_DIR)/5_cts.odb
grt: $(BUILD_DIR)/6_grt.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/6_eco.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

STAGE_TCL := $(PLATFORM_TCL) flow/stage_report.tcl constraints/arbon_ekd_func.sdc
CTS_INPUTS := $(BUILD_DIR)/4_place.odb flow/cts.tcl $(STAGE_TCL)
GRT_INPUTS := $(BUILD_DIR)/5_cts.odb flow/grt.tcl $(STAGE_TCL)
ROUTE_INPUTS := $(BUILD_DIR)/6_grt.odb flow/route.tcl $(STAGE_TCL)
ECO_INPUTS := $(BUILD_DIR)/6_route.odb $(BUILD_DIR)/6_route.spef flow/eco.tcl $(STAGE_TCL)
FINAL_INPUTS := $(BUILD_DIR)/6_eco.odb flow/final.tcl $(STAGE_TCL)

$(STAMPS)/cts.hash: $(BUILD_DIR)/4_place.odb FORCE
	$(call hash_inputs,$(CTS_INPUTS))

$(STAMPS)/grt.hash: $(BUILD_DIR)/5_cts.odb FORCE
	$(call hash_inputs,$(GRT_INPUTS))

$(STAMPS)/route.hash: $(BUILD_DIR)/6_grt.odb FORCE
	$(call hash_inputs,$(ROUTE_INPUTS))

$(STAMPS)/eco.hash: $(BUILD_DIR)/6_route.odb FORCE
	$(call hash_inputs,$(ECO_INPUTS))

$(STAMPS)/final.hash: $(BUILD_DIR)/6_eco.odb FORCE
	$(call hash_inputs,$(FINAL_INPUTS))

$(BUILD_DIR)/5_cts.odb: $(STAMPS)/cts.hash
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log
	$(call check_log,$(LOGS)/5_cts.log)

$(BUILD_DIR)/6_grt.odb: $(STAMPS)/grt.hash
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(LOGS)/6_grt.log
	$(call check_log,$(LOGS)/6_grt.log)

# Detailed routing takes up to 33 GB, so the stages that route take turns
# under one lock when builds run side by side. Builds in other checkouts on
# the same machine can share it through HEAVY_LOCK.
HEAVY_LOCK ?= build/heavy.lock
HEAVY = flock $(HEAVY_LOCK)

$(BUILD_DIR)/6_route.odb: $(STAMPS)/route.hash
	$(HEAVY) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/6_route.log
	$(call check_log,$(LOGS)/6_route.log)

# The timing ECO runs in rounds, each a session of its own, until one leaves
# no pin over its slew or capacitance limit or ECO_ROUNDS have run. A round
# that falls short writes 6_eco_roundN for the next.
ECO_ROUNDS := 3

$(BUILD_DIR)/6_eco.odb: $(STAMPS)/eco.hash
	rm -f $@ $(BUILD_DIR)/6_eco_round* $(LOGS)/6_eco.log
	for round in $$(seq $(ECO_ROUNDS)); do \
	  ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS) $(HEAVY) $(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(LOGS)/6_eco.log || exit 1; \
	  test ! -f $@ || break; \
	done; \
	test -f $@
	$(call check_log,$(LOGS)/6_eco.log)

$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.hash
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log
	$(call check_log,$(LOGS)/6_final.log)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb flow/stream.py
	klayout -zz -r flow/stream.py 2>&1 | tee $(LOGS)/6_stream.log

# Hand-off views: GDS, LEF, netlist, SPEF and SDC, and Liberty at SS and FF,
# each Liberty view from a session of its own corner. make views builds the
# current release's (2.0, the grade's), make views-1.1 the ECO's and make
# views-1.0 release 1.0's.
views: grade-views
views-1.1: eco-views
views-1.0: layout-views
layout-views: $(BUILD_DIR)/views/$(DESIGN)_ss.lib $(BUILD_DIR)/views/$(DESIGN)_ff.lib \
  $(BUILD_DIR)/views/$(DESIGN)_scan_chains.txt

$(BUILD_DIR)/views/$(DESIGN)_%.lib: $(BUILD_DIR)/6_final.gds flow/views.tcl
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$*.log

# The chains as built, for the test owner
$(BUILD_DIR)/views/$(DESIGN)_scan_chains.txt: $(BUILD_DIR)/6_final.odb scripts/write_scan_chains.tcl scripts/scan_trace.tcl
	@mkdir -p $(dir $@) $(LOGS)
	$(OPENROAD) scripts/write_scan_chains.tcl 2>&1 | tee $(LOGS)/7_views_scan_chains.log

# The project's own checks on a final layout; each runs, and any failure
# fails the target
define own_checks
	status=0; \
	export BUILD_DIR=$(1); \
	$(OPENROAD) scripts/check_clock.tcl || status=1; \
	$(OPENROAD) scripts/check_vt.tcl || status=1; \
	CHECK_DB=$(1)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	PATHS_PARASITICS=$(2)/parasitics $(OPENROAD) scripts/report_paths.tcl || status=1; \
	VIEWS_PARASITICS=$(2)/parasitics $(OPENROAD) scripts/check_views.tcl || status=1; \
	SCAN_DB=$(1)/6_final.odb $(OPENROAD) scripts/scan_shift_sim.tcl || status=1; \
	RESET_DB=$(1)/6_final.odb $(OPENROAD) scripts/reset_sim.tcl || status=1; \
	SHORT_EDGES_GDS=$(1)/6_final.gds klayout -zz -r scripts/check_short_edges.py || status=1; \
	exit $$status
endef

signoff-scripts: $(BUILD_DIR)/6_final.odb layout-views
	$(call own_checks,$(BUILD_DIR),build/signoff/$(SIGNOFF_NAME))

early: $(BUILD_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD_DIR)/4_place.odb --out build/signoff/$(DESIGN).early

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).bench

model-test:
	python3 -m unittest discover -s model -v

# Mutant equivalence proofs in SymbiYosys, outside CI
.PHONY: formal
formal:
	python3 formal/run_proofs.py --build build/formal -j 3

ci: model-test bench ci-eco grade-early place early check-floorplan
	RESET_DB=$(BUILD_DIR)/4_place.odb $(OPENROAD) scripts/reset_sim.tcl

FORCE:

# Rules of the release 1.1 ECO

.PHONY: eco-sources eco-synth eco-bench ci-eco

eco-sources: $(ECO_SRC)/design.json
eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_STAMPS)/sources.hash: FORCE
	$(call hash_inputs,design.json $(RTL_FILES) $(wildcard tb/*) $(ECO_PATCHES) eco/copy_design.py)

# Copy the RTL, bench and design description into a folder, apply patches
# in order, and point the copy's design description at the patched files
define patched_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb design.json $(1)/
	for patch in $(2); do \
	  echo "sources: applying $$patch to $(1)"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
	python3 eco/copy_design.py $(1) $(3)
endef

$(ECO_SRC)/design.json: $(ECO_STAMPS)/sources.hash
	$(call patched_sources,$(ECO_SRC),$(ECO_PATCHES))

$(ECO_STAMPS)/synth.hash: $(ECO_SRC)/design.json FORCE
	$(call hash_inputs,$(ECO_SRC)/design.json $(ECO_SRC)/rtl/*.sv flow/synth.tcl flow/settings.tcl)

# Synthesize the patched RTL, which sign-off's equivalence check compares
# with the ECO's netlist
$(ECO_DIR)/1_synth.v: $(ECO_STAMPS)/synth.hash
	@mkdir -p $(ECO_LOGS)
	BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" yosys -c flow/synth.tcl > $(ECO_LOGS)/1_synth.log 2>&1 || { tail -20 $(ECO_LOGS)/1_synth.log; exit 1; }
	@cat $(ECO_DIR)/synth_units_summary.txt

eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/$(ECO_NAME).bench

# Add the read-error gates to release 1.0's final database, route the nets
# that they touch, and stream the GDS
.PHONY: eco-layout eco-image eco-gds eco-views eco-signoff eco-signoff-scripts eco-check-fault eco-formal

eco-layout: $(ECO_DIR)/6_final.odb
eco-image: $(ECO_DIR)/6_final.png
eco-gds: $(ECO_DIR)/6_final.gds
eco-views: $(ECO_DIR)/views/$(DESIGN)_ss.lib $(ECO_DIR)/views/$(DESIGN)_ff.lib \
  $(ECO_DIR)/views/$(DESIGN)_scan_chains.txt

ECO_LAYOUT_INPUTS := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef eco/eco.tcl eco/eco_procs.tcl \
  eco/check_windows.tcl flow/eco.tcl $(STAGE_TCL)

$(ECO_STAMPS)/layout.hash: $(BUILD_DIR)/6_final.odb FORCE
	$(call hash_inputs,$(ECO_LAYOUT_INPUTS))

$(ECO_DIR)/6_final.odb: $(ECO_STAMPS)/layout.hash
	@mkdir -p $(ECO_LOGS)
	BUILD_DIR=$(ECO_DIR) ECO_START=$(BUILD_DIR) THREADS=$(ECO_THREADS) $(HEAVY) $(OPENROAD) eco/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco.log
	$(call check_log,$(ECO_LOGS)/eco.log)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb flow/stream.py
	BUILD_DIR=$(ECO_DIR) klayout -zz -r flow/stream.py 2>&1 | tee $(ECO_LOGS)/stream.log

# Draw release 1.1 with the ECO's cells ringed
$(ECO_DIR)/6_final.png: $(ECO_DIR)/6_final.odb flow/image.tcl flow/image.py eco/image.py
	BUILD_DIR=$(ECO_DIR) IMAGE_DB=$< $(OPENROAD) flow/image.tcl 2>&1 | tee $(ECO_LOGS)/image.log
	BUILD_DIR=$(ECO_DIR) IMAGE_DB=$< klayout -zz -r eco/image.py 2>&1 | tee -a $(ECO_LOGS)/image.log

$(ECO_DIR)/views/$(DESIGN)_%.lib: $(ECO_DIR)/6_final.gds flow/views.tcl
	BUILD_DIR=$(ECO_DIR) VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_LOGS)/views_$*.log

$(ECO_DIR)/views/$(DESIGN)_scan_chains.txt: $(ECO_DIR)/6_final.odb scripts/write_scan_chains.tcl scripts/scan_trace.tcl
	@mkdir -p $(dir $@)
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) scripts/write_scan_chains.tcl 2>&1 | tee $(ECO_LOGS)/views_scan_chains.log

eco-signoff-scripts: $(ECO_DIR)/6_final.odb eco-views $(ECO_DIR)/1_synth.v
	$(call own_checks,$(ECO_DIR),build/signoff/$(ECO_NAME))

# Sign off the ECO alone, with its own checks
eco-signoff: $(ECO_DIR)/6_final.gds $(ECO_DIR)/1_synth.v
	status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(ECO_NAME) || status=1; \
	$(MAKE) eco-signoff-scripts || status=1; \
	exit $$status

# Prove the surviving mutants again on the patched RTL: the proofs run from
# a copy of formal/ beside the patched rtl/
eco-formal: $(ECO_SRC)/design.json
	rm -rf $(ECO_SRC)/formal
	cp -r formal $(ECO_SRC)/formal
	python3 $(ECO_SRC)/formal/run_proofs.py --build $(ECO_DIR)/formal -j 3

# Plant an overlap in a copy of the ECO's database and see the window
# check fail on it
eco-check-fault: $(ECO_DIR)/6_final.odb
	BUILD_DIR=$(ECO_DIR) ECO_START=$(BUILD_DIR) $(OPENROAD) eco/plant_overlap.tcl 2>&1 | tee $(ECO_LOGS)/plant_overlap.log

# The ECO's bench in CI
ci-eco: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/$(ECO_NAME).ci

# Rules of the 1.2 GHz grade, release 2.0

# The grade is release 1.1's function with the patches in grade/, built from
# synthesis at 833 ps in a folder of its own with the settings of
# flow/grade_1g2.tcl, at a fixed thread count so that it repeats exactly.
# Each stage runs the flow's own rule with the grade's folder and settings.
GRADE_NAME := arbon_ekd_1g2
GRADE_DIR := build/$(GRADE_NAME)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_STAMPS := $(GRADE_DIR)/stamps
GRADE_SETTINGS := flow/grade_1g2.tcl
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grade/*.patch))
GRADE_CONFIG := signoff/$(GRADE_NAME).toml
GRADE_THREADS := 12
GRADE_PERIOD_NS := 0.833
GRADE_RTL = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_SRC)/design.json)
GRADE_MAKE = $(MAKE) BUILD_DIR=$(GRADE_DIR) FLOW_GRADE=$(GRADE_SETTINGS) THREADS=$(GRADE_THREADS) \
  SIGNOFF_NAME=$(GRADE_NAME) RTL_FILES="$(GRADE_RTL)"

# The grade's sign-off runs under the release bars once nothing of it is
# pending, and as a plain run while it has open rows, the sign-off's own
# (arbon_ekd_1g2:...) or the project's scripts' (arbon_ekd_1g2_...)
GRADE_SIGNOFF_FLAGS ?= $(if $(shell grep -s -E '^$(GRADE_NAME)[:_]' signoff/pending),,$(SIGNOFF_FLAGS))

GRADE_STAGES := synth floorplan pdn place cts grt route eco final gds image check-floorplan
.PHONY: grade-sources grade-views grade-picture grade-signoff grade-signoff-scripts grade-rtl-proof grade-rtl-proof-fault grade-early \
  $(addprefix grade-,$(GRADE_STAGES))

grade-sources: $(GRADE_SRC)/design.json

$(GRADE_STAMPS)/sources.hash: FORCE
	$(call hash_inputs,design.json $(RTL_FILES) $(wildcard tb/*) $(GRADE_PATCHES) eco/copy_design.py)

$(GRADE_SRC)/design.json: $(GRADE_STAMPS)/sources.hash
	$(call patched_sources,$(GRADE_SRC),$(GRADE_PATCHES),$(GRADE_PERIOD_NS))

$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(GRADE_SRC)/design.json
	$(GRADE_MAKE) $*

grade-views: $(GRADE_SRC)/design.json
	$(GRADE_MAKE) layout-views

grade-picture: $(GRADE_SRC)/design.json
	$(GRADE_MAKE) $(GRADE_DIR)/6_final.png

grade-signoff-scripts: $(GRADE_SRC)/design.json
	$(GRADE_MAKE) signoff-scripts

# Prove the grade's command decoder equal to release 1.1's, and see the
# proof fail on a decoder whose staging enable ignores the head's valid
grade-rtl-proof: $(GRADE_SRC)/design.json $(ECO_SRC)/design.json
	yosys -q -c grade/prove_rtl.tcl

grade-rtl-proof-fault: $(GRADE_SRC)/design.json $(ECO_SRC)/design.json
	rm -rf build/proof_fault
	cp -r $(GRADE_SRC)/rtl build/proof_fault
	sed -i 's/assign staging_enable\[pair\] = head_valid \&\& /assign staging_enable[pair] = /' build/proof_fault/ekd_cmd.sv
	! grep -q 'staging_enable\[pair\] = head_valid' build/proof_fault/ekd_cmd.sv
	! PROVE_GRADE_RTL=build/proof_fault yosys -q -c grade/prove_rtl.tcl
	@echo "grade-rtl-proof-fault: the proof failed on the changed decoder, as it must"

# The grade's constraints on its synthesized netlist, for CI
grade-early: grade-synth
	signoff run $(GRADE_CONFIG) -j $(THREADS) --early $(GRADE_DIR)/1_synth.v --out build/signoff/$(GRADE_NAME).early

grade-bench: $(GRADE_SRC)/design.json
	signoff run $(GRADE_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/$(GRADE_NAME).bench

# Sign off the grade alone, with its own checks
grade-signoff: grade-gds
	status=0; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_THREADS) $(GRADE_SIGNOFF_FLAGS) --out build/signoff/$(GRADE_NAME) || status=1; \
	$(MAKE) grade-signoff-scripts || status=1; \
	exit $$status

# Release sign-off

# Compare the rebuilt final DEF and netlist of releases 1.0 and 1.1 with
# their committed digests, and see the comparison fail on a changed netlist
.PHONY: check-digests check-digests-fault signoff-1.0 signoff-1.1 signoff-2.0 signoff-digests grade-bench

check-digests: $(BUILD_DIR)/6_final.odb $(ECO_DIR)/6_final.odb
	scripts/check_digests.sh

check-digests-fault: $(BUILD_DIR)/6_final.odb $(ECO_DIR)/6_final.odb
	rm -rf build/digest_fault
	mkdir -p build/digest_fault/build/$(DESIGN) build/digest_fault/build/$(ECO_NAME)
	ln -s $(abspath $(BUILD_DIR))/6_final.def $(abspath $(BUILD_DIR))/6_final.v build/digest_fault/build/$(DESIGN)/
	ln -s $(abspath $(ECO_DIR))/6_final.def build/digest_fault/build/$(ECO_NAME)/
	sed 's/^module /module  /' $(ECO_DIR)/6_final.v > build/digest_fault/build/$(ECO_NAME)/6_final.v
	! scripts/check_digests.sh build/digest_fault
	@echo "check-digests-fault: the digest check failed on a netlist with one changed line, as it must"

# Each release's sign-off writes its exit status and lets make go on, so
# that one run judges all three releases. Up to SIGNOFF_JOBS builds and
# sign-offs run side by side, the routes and ECO stages take turns under the
# lock, and each sign-off run gets SIGNOFF_THREADS threads. A build stage
# that fails leaves its release without a status, and the others go on.
SIGNOFF_JOBS ?= 3
SIGNOFF_STATUS := build/signoff/status

signoff-1.0: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/1.0

signoff-1.1: $(ECO_DIR)/6_final.gds $(ECO_DIR)/1_synth.v
	@mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	$(MAKE) eco-signoff || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/1.1

signoff-2.0:
	@mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	$(MAKE) grade-signoff || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/2.0

signoff-digests: $(BUILD_DIR)/6_final.odb $(ECO_DIR)/6_final.odb
	@mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	scripts/check_digests.sh || status=1; \
	$(MAKE) check-pins || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/digests

# Plant one gap under each short-edge rule on M2 and M3 in a copy of release
# 1.0's GDS, and see the short-edge check fail on each
.PHONY: check-short-edges-fault
SHORT_EDGES_FAULT := build/short_edges_fault
check-short-edges-fault: $(BUILD_DIR)/6_final.gds
	rm -rf $(SHORT_EDGES_FAULT)
	mkdir -p $(SHORT_EDGES_FAULT)
	SHORT_EDGES_SOURCE=$< SHORT_EDGES_GDS=$(SHORT_EDGES_FAULT)/6_final.gds SHORT_EDGES_PLACES=$(SHORT_EDGES_FAULT)/rules.txt \
	  klayout -zz -r tests/cases/short_edges_fault.py
	! SHORT_EDGES_GDS=$(SHORT_EDGES_FAULT)/6_final.gds klayout -zz -r scripts/check_short_edges.py > $(SHORT_EDGES_FAULT)/check.log
	while read rule; do \
	  grep -q "$$rule .*FAIL" $(SHORT_EDGES_FAULT)/check.log || { echo "check-short-edges-fault: $$rule not reported"; exit 1; }; \
	done < $(SHORT_EDGES_FAULT)/rules.txt
	@echo "check-short-edges-fault: the check failed on each planted gap, as it must"

# The grade's sign-off keeps the pins and outline of release 1.0's power-grid
# database, which must equal release 1.1's final ones. The floorplan
# database, which has no supply pins yet, must fail the comparison.
.PHONY: check-pins check-pins-fault
check-pins: $(BUILD_DIR)/3_pdn.odb $(ECO_DIR)/6_final.odb
	PINS_FROM=$(BUILD_DIR)/3_pdn.odb PINS_TO=$(ECO_DIR)/6_final.odb $(OPENROAD) scripts/compare_pins.tcl

check-pins-fault: $(BUILD_DIR)/2_floorplan.odb $(ECO_DIR)/6_final.odb
	! PINS_FROM=$(BUILD_DIR)/2_floorplan.odb PINS_TO=$(ECO_DIR)/6_final.odb $(OPENROAD) scripts/compare_pins.tcl
	@echo "check-pins-fault: the floorplan database's pins differ from the final ones, as they must"

signoff:
	rm -rf $(SIGNOFF_STATUS)
	date +"signoff: started %F %T"
	$(MAKE) -k -j $(SIGNOFF_JOBS) SIGNOFF_THREADS=4 signoff-1.0 signoff-1.1 signoff-2.0 signoff-digests || \
	  echo "signoff: a build stage failed; its release has no status"
	date +"signoff: ended %F %T"
	status=0; \
	for item in 1.0 1.1 2.0 digests; do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$item 2>/dev/null || echo missing); \
	  echo "signoff: $$item exit status $$result"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status
