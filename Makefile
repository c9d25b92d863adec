FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_WORK ?= build/flow
PYTHON ?= python3
OPENROAD ?= openroad

WORK := $(abspath $(FLOW_WORK))
RESULTS := $(WORK)/results/asap7/pwl/base
CELL_LEFS := asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x128.lef fakeregfile_128x64.lef

# The platform resets DONT_USE_CELLS in its own config, so the list goes on make's command line. DFFHQx4 has no
# scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	DONT_USE_CELLS="$(DONT_USE)" $(FLOW_ARGS)

# STAGE RECORDS
# ORFS rebuilds by file date, which a fresh checkout resets. Each stage below therefore keeps a digest of its inputs
# in $(WORK)/stamps and calls ORFS only when that digest changes. STAGE_ADOPT=1 takes existing results that have no
# digest yet as built from the current inputs.
STAGE_INPUTS = $(PYTHON) scripts/stage_inputs.py --work $(WORK) --flow-home $(FLOW_HOME) $(if $(STAGE_ADOPT),--adopt) \
	--var DONT_USE='$(DONT_USE)' --var FLOW_ARGS='$(FLOW_ARGS)' --var SETUP_LANES='$(SETUP_LANES)' \
	--var ROUTE_CORES='$(ROUTE_CORES)'

.PHONY: synth floorplan place cts route final signoff check-floorplan check-bad-inputs picture congestion \
	final-picture eco clean

synth:
	$(STAGE_INPUTS) run synth -- $(ORFS) synth
	$(PYTHON) flow/scripts/outline.py --netlist $(RESULTS)/1_2_yosys.v --out $(WORK)/outline.mk \
		--lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(CELL_LEFS))

floorplan: synth
	$(STAGE_INPUTS) run floorplan -- $(ORFS) floorplan

PLACE_STAGE = $(STAGE_INPUTS) run place -- $(ORFS) place
PLACE_CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_6_check_place

place: floorplan
	$(PLACE_STAGE)
	$(PLACE_CHECK)

cts: place
	$(STAGE_INPUTS) run cts -- $(ORFS) cts

route: cts
	$(STAGE_INPUTS) run route -- $(ORFS) route

final: route
	$(STAGE_INPUTS) run final -- $(ORFS) final

# SIGN-OFF
# Sign-off first times the routed base alone, and the closing ECO repairs what is left on that run's parasitics.
# The ECO's database is the one signed off, and the project's own scripts run on it too. The target fails if any
# of them fails.
ECO_RESULTS := $(WORK)/results/asap7/pwl/eco
SIGNED_ODB := $(ECO_RESULTS)/6_final.odb
PRE_ECO_OUT := build/signoff/pre-eco

signoff: final
	signoff run signoff/pwl.toml -D variant=base --only timing --out $(PRE_ECO_OUT) -j $(NUM_CORES) || true
	test -s $(PRE_ECO_OUT)/parasitics/SS.spef && test -s $(PRE_ECO_OUT)/parasitics/FF.spef
	$(MAKE) eco ECO_SPEF_DIR=$(abspath $(PRE_ECO_OUT))/parasitics
	$(MAKE) views
	status=0; $(MAKE) -k -j2 signoff-check status-eco || status=1; $(MAKE) signoff-eco || status=1; exit $$status

# The sign-off run on the signed database and the project's scripts, the last step of make signoff
.PHONY: signoff-check
signoff-check:
	@failed=""; \
	signoff run signoff/pwl.toml -D variant=eco -j $(NUM_CORES) --record || failed="$$failed signoff"; \
	$(MAKE) read-in || failed="$$failed read-in"; \
	$(CHECK_SLICES) SLICE_ODB=$(SIGNED_ODB) RUN_LOG_NAME_STEM=6_check_slices || failed="$$failed slices"; \
	$(DESIGN_FIGURES) FIGURES_ODB=$(SIGNED_ODB) || failed="$$failed figures"; \
	$(MAKE) scan-sim SCAN_ODB=$(SIGNED_ODB) || failed="$$failed scan-sim"; \
	$(MAKE) four-state SCAN_ODB=$(SIGNED_ODB) || failed="$$failed four-state"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: the sign-off run and every script passed"

# CLOSING ECO
# The routed block is copied into the eco variant and repaired with the sign-off run's parasitics. Only the nets of
# changed cells are routed again, on ROUTE_CORES threads, after hold by flavor swaps. With nothing to repair the
# database passes unchanged.
ECO_SPEF_DIR ?= $(abspath build/signoff/pwl/parasitics)

eco:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_SPEF_DIR=$(ECO_SPEF_DIR)
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds

# HELD WIRING
# The closing ECO's reroute holds every unchanged net as special wiring (flow/scripts/eco_hold.tcl). This check holds
# every routed net of HOLD_CHECK_ODB and compares, in KLayout, its geometry with each net's own wiring, layer by layer;
# the released database's DEF must equal the original byte for byte.
HOLD_CHECK_ODB ?= $(RESULTS)/6_final.odb
HOLD_CHECK_DIR = $(WORK)/hold_check

.PHONY: eco-hold-check
eco-hold-check:
	mkdir -p $(HOLD_CHECK_DIR)
	HOLD_CHECK_ODB=$(HOLD_CHECK_ODB) HOLD_CHECK_DIR=$(HOLD_CHECK_DIR) $(OPENROAD) -no_init -exit \
		flow/scripts/eco_hold_check.tcl
	cmp $(HOLD_CHECK_DIR)/plain.def $(HOLD_CHECK_DIR)/released.def
	klayout -zz -rd plain=$(HOLD_CHECK_DIR)/plain.def -rd held=$(HOLD_CHECK_DIR)/held.def \
		-rd lefs=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef -rd report=$(HOLD_CHECK_DIR)/xor.txt \
		-r scripts/held_wiring_xor.py

# The same comparison on a held DEF from which the inner wire segments of the first held signal net (every segment
# but its first and last) are removed must fail.
.PHONY: eco-hold-check-bad
eco-hold-check-bad:
	awk '/^SPECIALNETS/ {s = 1} /^END SPECIALNETS/ {s = 0} s && /^    - / && /USE SIGNAL/ {n++} \
		!(s && n == 1 && /^      NEW M[0-9] [0-9]+ \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \)$$/) {print}' \
		$(HOLD_CHECK_DIR)/held.def > $(HOLD_CHECK_DIR)/held_bad.def
	! cmp -s $(HOLD_CHECK_DIR)/held.def $(HOLD_CHECK_DIR)/held_bad.def
	! klayout -zz -rd plain=$(HOLD_CHECK_DIR)/plain.def -rd held=$(HOLD_CHECK_DIR)/held_bad.def \
		-rd lefs=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef -rd report=$(HOLD_CHECK_DIR)/xor_bad.txt \
		-r scripts/held_wiring_xor.py
	@echo "eco-hold-check-bad: the removed wire was caught"

# STORAGE TABLE
# Flops and area per unit and per array, for the release before (STORAGE_BEFORE, synthesized from its own RTL) and
# this checkout. Each release is synthesized twice: flat, as the flow builds it, and with the units kept, for the
# per-unit figures. The table goes to doc/storage_table.rst.
STORAGE_BEFORE ?= 338a2e3
STORAGE_WORK = $(WORK)/storage
STORAGE_SYNTH = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=1 \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) DONT_USE_CELLS="$(DONT_USE)"
STORAGE_NETLIST = results/asap7/pwl/base/1_2_yosys.v

.PHONY: storage-table
storage-table: synth
	rm -rf $(STORAGE_WORK)
	mkdir -p $(STORAGE_WORK)/before
	git archive $(STORAGE_BEFORE) rtl | tar -x -C $(STORAGE_WORK)/before
	$(STORAGE_SYNTH) WORK_HOME=$(STORAGE_WORK)/before-flat VERILOG_FILES="$$(echo $(STORAGE_WORK)/before/rtl/*.sv)" synth
	$(STORAGE_SYNTH) WORK_HOME=$(STORAGE_WORK)/before-units VERILOG_FILES="$$(echo $(STORAGE_WORK)/before/rtl/*.sv)" \
		SYNTH_HIERARCHICAL=1 synth
	$(STORAGE_SYNTH) WORK_HOME=$(STORAGE_WORK)/units SYNTH_HIERARCHICAL=1 synth
	$(PYTHON) scripts/storage_table.py --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(CELL_LEFS)) \
		--release 1.0 $(STORAGE_WORK)/before-flat/$(STORAGE_NETLIST) $(STORAGE_WORK)/before-units/$(STORAGE_NETLIST) \
		--release 1.1 $(RESULTS)/1_2_yosys.v $(STORAGE_WORK)/units/$(STORAGE_NETLIST) --out doc/storage_table.rst

# HOLD DRIFT
# How far hold slack moves from the global-route estimate, which the flow's repair sees, to sign-off's extraction of
# the routed base (the pre-ECO run's parasitics), per path class and corner.
HOLD_DUMP = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/hold_dump.tcl

.PHONY: hold-drift
hold-drift:
	$(HOLD_DUMP) RUN_LOG_NAME_STEM=hold_dump_grt HOLD_DUMP_STAGE=grt HOLD_DUMP_OUT=$(WORK)/hold_grt.tsv
	$(HOLD_DUMP) RUN_LOG_NAME_STEM=hold_dump_final HOLD_DUMP_STAGE=final \
		HOLD_DUMP_SPEF_DIR=$(abspath $(PRE_ECO_OUT))/parasitics HOLD_DUMP_OUT=$(WORK)/hold_final.tsv
	$(PYTHON) scripts/hold_drift.py $(WORK)/hold_grt.tsv $(WORK)/hold_final.tsv --margin 10

# PICTURE
picture:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=picture DEF_SOURCE=3_place.odb
	klayout -zz -rd def_file=$(RESULTS)/3_place.def -rd png=$(WORK)/place.png -rd width=600 \
		-rd lefs="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef $(CELL_LEFS))" \
		-r flow/scripts/layout_picture.py

# The global router's demand over the tracks of M2 to M7, and of M6 and M7 alone, per gcell, from the guides of the
# routed database
congestion:
	GUIDE_ODB=$(RESULTS)/5_1_grt.odb CONGESTION_CSV=$(WORK)/congestion.csv $(OPENROAD) -no_init -exit \
		flow/scripts/route_congestion.tcl
	$(PYTHON) flow/scripts/congestion_picture.py $(WORK)/congestion.csv $(WORK)/congestion.png
	GUIDE_ODB=$(RESULTS)/5_1_grt.odb CONGESTION_CSV=$(WORK)/congestion_m6_m7.csv CONGESTION_LAYERS="M6 M7" \
		$(OPENROAD) -no_init -exit flow/scripts/route_congestion.tcl
	$(PYTHON) flow/scripts/congestion_picture.py $(WORK)/congestion_m6_m7.csv $(WORK)/congestion_m6_m7.png

final-picture:
	klayout -zz -rd gds=$(RESULTS)/6_final.gds -rd png=$(WORK)/final.png -rd width=900 -r flow/scripts/final_picture.py

# CHECKS
CHECK_FLOORPLAN = $(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --outline $(WORK)/outline.mk
CHECK_SLICES = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_slices.tcl RUN_LOG_NAME_STEM=3_7_check_slices
DESIGN_FIGURES = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/design_figures.tcl RUN_LOG_NAME_STEM=6_design_figures

check-floorplan:
	$(CHECK_FLOORPLAN)

# Each bad input must make its check fail: a constraint on a port that does not exist, a routing layer above M7,
# a pin moved to the wrong edge, slice sites shifted by 3 um, and an SLVT limit of 1%.
check-bad-inputs:
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_6_check_place_bad \
		SDC_FILE=$(CURDIR)/tests/cases/pwl_unmatched.sdc
	! $(CHECK_FLOORPLAN) --config tests/cases/config_above_m7.mk
	sed 's/^east \(M[46]\) rd_rsp_data\[0\]$$/west \1 rd_rsp_data[0]/' flow/pins/pwl.pins > $(WORK)/pins_wrong_edge.pins
	! $(CHECK_FLOORPLAN) --pins $(WORK)/pins_wrong_edge.pins
	awk -F'\t' -v OFS='\t' '/^#/ {print; next} NR % 50 == 2 {$$2 += 3} {print}' $(RESULTS)/slice_sites.tsv \
		> $(WORK)/slice_sites_shifted.tsv
	! $(CHECK_SLICES) SLICE_SITES=$(WORK)/slice_sites_shifted.tsv
	! $(DESIGN_FIGURES) FIGURES_ODB=$(RESULTS)/3_place.odb MAX_SLVT_PCT=1
	@echo "check-bad-inputs: every bad input was caught"

clean:
	rm -rf $(WORK)

# CONTINUOUS INTEGRATION
# The model tests, the function checks and the flow start together, and the flow is the longest of the three.
# Once the block is placed, the placement gate, the floorplan check and the early sign-off run read it side by side.
# ORFS itself runs one step at a time, since its makefile is not safe for parallel jobs. Placement runs alone, so
# the flow gets all cores of the machine but one.
CI_CORES ?= 14
SIGNOFF_CORES ?= 6
MODEL_PYTHON ?= /usr/bin/python3

# The metric reports of ORFS take about a third of placement, and nothing in CI reads them. Skipping them leaves
# every database unchanged, so the stage records leave the switch out, as they do NUM_CORES.
CI_FLOW = NUM_CORES=$(CI_CORES) SKIP_REPORT_METRICS=1

.PHONY: ci ci-model ci-function ci-flow ci-eco ci-faults ci-faults-1.2 ci-faults-1.3 ci-place ci-check-place ci-early

ci:
	$(MAKE) -j4 ci-model ci-function ci-flow ci-eco
	$(MAKE) -j2 ci-faults
	@echo "ci: 5 passed, 0 failed"

ci-model:
	$(MODEL_PYTHON) -m pytest -q tests/test_model.py
	$(MAKE) formal-launch formal-launch-bad

# The release 1.3 patch on a copy of the sources: the ECO configuration's lock, design and bench checks, and the
# patch's new-logic mutants, each mutant stopped at its first failing run
ci-eco:
	$(MAKE) eco-src
	signoff run signoff/pwl_eco.toml --only lock,design,bench --out build/signoff/ci-eco -j $(SIGNOFF_CORES)
	$(MAKE) eco-mutants ECO_MUTANT_ARGS=--first-catch

ci-function:
	signoff run signoff/pwl.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(SIGNOFF_CORES)

# Sign-off's check of each [[fault]] of both configurations. It copies the project with its build, so it runs after
# the other steps have written theirs.
ci-faults: ci-faults-1.2 ci-faults-1.3

ci-faults-1.2:
	signoff run signoff/pwl.toml --only faults --out build/signoff/ci-faults -j $(SIGNOFF_CORES)

ci-faults-1.3:
	signoff run signoff/pwl_eco.toml --only faults --out build/signoff/ci-eco-faults -j $(SIGNOFF_CORES)

ci-flow:
	$(MAKE) floorplan $(CI_FLOW)
	$(MAKE) ci-place $(CI_FLOW)
	$(MAKE) -j3 ci-check-place check-floorplan ci-early $(CI_FLOW)

# The two steps of the place target, run apart so that the gate can run beside the other checks
ci-place:
	$(PLACE_STAGE)

ci-check-place:
	$(PLACE_CHECK)

ci-early:
	signoff run signoff/pwl.toml --early $(RESULTS)/3_place.odb --out build/signoff/ci-early -j $(SIGNOFF_CORES)

# GATE SIMULATION
# Scan shift and four-state reset checks on a netlist written from SCAN_ODB. SCAN_SIM_ARGS and FOUR_STATE_ARGS take
# the scripts' options, e.g. --break-link 3 or --uninitialized ras_ready, to see each check fail.
SCAN_ODB ?= $(RESULTS)/3_place.odb

.PHONY: scan-sim four-state

scan-sim:
	$(PYTHON) scripts/scan_shift.py --odb $(SCAN_ODB) --work build/scan/shift --jobs $(NUM_CORES) $(SCAN_SIM_ARGS)

four-state:
	$(PYTHON) scripts/four_state.py --odb $(SCAN_ODB) --work build/scan/four_state $(FOUR_STATE_ARGS)

# NEW-LOGIC MUTANTS
# Hand-chosen mutants of release 1.1's launch path (tests/cases/new_logic_mutants.toml), each built with Verilator
# and run through every bench run of design.json and of each [[extra_bench]]. The target fails when one survives.
NEW_LOGIC_WORK ?= build/new_logic_mutants
NEW_LOGIC_JOBS ?= 4
NEW_LOGIC_MUTANTS = $(PYTHON) scripts/new_logic_mutants.py -j $(NEW_LOGIC_JOBS)
NEW_LOGIC_BAD = $(NEW_LOGIC_MUTANTS) --list tests/cases/new_logic_mutants_bad.toml --work $(NEW_LOGIC_WORK)/bad

.PHONY: new-logic-mutants new-logic-mutants-bad

new-logic-mutants:
	$(NEW_LOGIC_MUTANTS) --work $(NEW_LOGIC_WORK)/list

# A mutant that counts the entry past the allocation-order list's end, which never decides the order of two heads,
# must be reported as a survivor, and a mutant whose text is not in the RTL must stop the script before any build.
new-logic-mutants-bad:
	mkdir -p $(NEW_LOGIC_WORK)/bad
	{ $(NEW_LOGIC_BAD) --only order-past-count; echo "exit status $$?"; } | tee $(NEW_LOGIC_WORK)/bad/dead.log
	grep -q '^exit status 1$$' $(NEW_LOGIC_WORK)/bad/dead.log
	grep -q ' order-past-count .* SURVIVED$$' $(NEW_LOGIC_WORK)/bad/dead.log
	{ $(NEW_LOGIC_BAD) --only missing-text; echo "exit status $$?"; } | tee $(NEW_LOGIC_WORK)/bad/missing.log
	grep -q '^exit status 1$$' $(NEW_LOGIC_WORK)/bad/missing.log
	grep -q 'ERROR missing-text: .* 0 times' $(NEW_LOGIC_WORK)/bad/missing.log
	@echo "new-logic-mutants-bad: the dead mutant survived and the missing text was refused"

# LAUNCH AGE SPAN
# The launch-order bench's round with two queue heads 33 allocations apart (design review C-5), built and run alone
# with Verilator as the mutants are. Every default run of that bench also ends with this round.
LAUNCH_AGE_WORK ?= build/launch_age_span

.PHONY: launch-age-span

launch-age-span:
	$(PYTHON) scripts/new_logic_mutants.py --work $(LAUNCH_AGE_WORK) --bench pwl_launch_order_tb \
		--plusargs '+seed=1 +test=age_span'

# ERRORS AROUND A CORE RESET
# tests/pwl_reset_errors_tb.sv, built and run alone with Verilator as the mutants are: release, read and format errors
# placed at the clk edges around a core reset, and ERR_STATUS read after it. Sign-off's [[fault]] of the error event
# register's reset runs this target.
RESET_ERRORS_WORK ?= build/reset_errors

.PHONY: reset-errors

reset-errors:
	$(PYTHON) scripts/new_logic_mutants.py --work $(RESET_ERRORS_WORK) --bench pwl_reset_errors_tb \
		--plusargs '+seed=1' --plusargs '+seed=6'

# LAUNCH CHOICE PROOF
# k-induction of the launch choice invariant in tests/formal/launch_props.sv with SymbiYosys, one solver call per
# lemma group, and the covers that show its cases are reachable. The bad target frees the bus one beat early, and
# a bounded check of the invariant alone must then fail.
FORMAL_WORK ?= build/formal_launch
FORMAL_PROOF = bus limit count0 count1 count2 count3 backlog deadline older main
FORMAL_COPY = $(PYTHON) scripts/formal_launch_copy.py rtl/pwl_launch.sv

.PHONY: formal-launch formal-launch-bad

formal-launch:
	rm -rf $(FORMAL_WORK)/proof && mkdir -p $(FORMAL_WORK)/proof
	cp tests/formal/launch_* $(FORMAL_WORK)/proof/
	$(FORMAL_COPY) $(FORMAL_WORK)/proof/pwl_launch.sv
	cd $(FORMAL_WORK)/proof && sby -f launch_order.sby $(FORMAL_PROOF) reach || true
	@for task in $(FORMAL_PROOF) reach; do \
	  status=$$(cat $(FORMAL_WORK)/proof/launch_order_$$task/status 2>/dev/null); \
	  echo "formal-launch: $$task $${status:-no status}"; \
	  case "$$status" in PASS*) ;; *) echo "formal-launch: FAIL"; exit 1;; esac; \
	done
	@echo "formal-launch: every lemma group and the invariant proved, every cover reached"

formal-launch-bad:
	rm -rf $(FORMAL_WORK)/bad && mkdir -p $(FORMAL_WORK)/bad
	cp tests/formal/launch_* $(FORMAL_WORK)/bad/
	$(FORMAL_COPY) $(FORMAL_WORK)/bad/pwl_launch.sv --four-beats
	cd $(FORMAL_WORK)/bad && sby -f launch_order.sby four_beats || true
	grep -q '^FAIL' $(FORMAL_WORK)/bad/launch_order_four_beats/status
	grep -q 'failed assertion .*unchecked_not_older' $(FORMAL_WORK)/bad/launch_order_four_beats/logfile.txt
	@echo "formal-launch-bad: the invariant fails with a four-beat bus"

include flow/views.mk
include flow/picture.mk

# RELEASE 1.3: FUNCTIONAL ECO
# Release 1.3 adds the STATUS register and the register map revision in ID as an ECO on release 1.2's signed
# database. 1.2's sources stay as they are, so that make rebuilds its database. The patches in eco/ are applied to a
# copy of the sources in ECO_SRC, and build/eco/design.json names the patched files for the ECO's sign-off
# configuration (signoff/pwl_eco.toml).
ECO_WORK := build/eco
ECO_SRC := $(ECO_WORK)/src
ECO_COPIED := rtl tb tests scripts model constraints signoff design.json

.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in eco/*.patch; do patch --quiet --forward -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = ["$(ECO_SRC)/" + f for f in d["files"]]; \
		d["bench"]["files"] = ["$(ECO_SRC)/" + f for f in d["bench"]["files"]]; \
		d["bench"]["data"] = ["$(ECO_SRC)/" + f for f in d["bench"]["data"]]; \
		d["spec"] = "doc/interface.rst"; \
		json.dump(d, open("$(ECO_WORK)/design.json", "w"), indent=2)'

# The patched RTL is synthesized with 1.2's settings in a work folder of its own.
ECO_SYNTH_WORK := $(abspath $(ECO_WORK))/synth
ECO_SYNTH := $(ECO_SYNTH_WORK)/results/asap7/pwl/base/1_2_yosys.v
ECO_SYNTH_SOURCES = $(sort $(wildcard $(abspath $(ECO_SRC))/rtl/*.sv))

.PHONY: eco-synth eco-patch status-eco
eco-synth: eco-src
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_SYNTH_WORK) \
		NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
		DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(ECO_SYNTH_SOURCES)" synth

# Roots of the patch, found by comparing every register, clock-gate enable, macro input and output port of 1.2's
# synthesis with the patched synthesis, and the roots' cones in the patched synthesis
ECO_LIBS = $(foreach kind,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_2*.lib.gz)))
ECO_PATCH := $(abspath $(ECO_WORK))/patch.tsv

eco-patch: eco-synth
	$(PYTHON) scripts/eco_cones.py --before $(RESULTS)/1_2_yosys.v --after $(ECO_SYNTH) \
		--lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(CELL_LEFS)) --lib $(ECO_LIBS) \
		--work $(ECO_WORK)/roots --out $(ECO_PATCH)

# The ECO on 1.2's signed database, in the status variant: the edit and setup repair at the slow corner alone, hold
# repair at the fast corner alone, then the reroute of the changed nets with every other net held, and fill. Held
# nets that the router's violations name are routed with the changed nets in the next route session, up to six. The
# router's own check then runs in a session of its own, and each corner-spacing marker that 1.2's block lacks is
# mended by a patch that lengthens the new wire's end, up to three rounds.
# eco/blocked_sites.txt lists the boxes that new cells stay out of, as the route session wrote them in the trials of
# runs/status-eco-1.rst.
STATUS_RESULTS := $(WORK)/results/asap7/pwl/status
# The ECO's route sessions run on a thread count of their own, since the detailed router's result depends on it and
# 1.2's route stage keeps ROUTE_CORES. The 1.3 database of runs/status-eco-2.rst was routed on 14.
ECO_ROUTE_CORES ?= 14
# The router's whole-block check takes about 37 GB on 14 threads, and was killed for memory beside 1.2's sign-off run
# in make signoff (runs/signoff-15.rst), so the check sessions run on fewer. A check's markers do not depend on it.
ECO_CHECK_CORES ?= 4
# Clock leaves of u_core_regs whose held copies are widened by a track while the ECO routes, so that new wires keep
# away from them (runs/status-eco-2.rst)
ECO_GUARD_NETS := clknet_2_3__leaf_u_core_regs.u_warp_gate.gclk clknet_2_3_0_u_core_regs.comp_clk
STATUS_ODB := $(STATUS_RESULTS)/6_final.odb

status-eco: eco-patch
	mkdir -p $(STATUS_RESULTS)
	cp $(SIGNED_ODB) $(STATUS_RESULTS)/6_0_routed.odb
	cp $(RESULTS)/6_final.sdc $(STATUS_RESULTS)/6_0_routed.sdc
	rm -f $(STATUS_RESULTS)/eco_changed_nets.txt
	$(ORFS) FLOW_VARIANT=status CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/scripts/status_eco_edit.tcl \
		RUN_LOG_NAME_STEM=6_0_1_status_edit ECO_PATCH=$(ECO_PATCH) ECO_BLOCKED=$(CURDIR)/eco/blocked_sites.txt
	$(PYTHON) -c 'import sys, tomllib; listed = set(tomllib.load(open("signoff/pwl_eco.toml", "rb"))["frozen"]["except"]) - set("$(LEAF_DRIVERS)".split()); \
		removed = {line.split()[0] for line in open(sys.argv[1]) if line.strip()}; \
		sys.exit(0 if listed == removed else "removed cells differ from frozen.except: %s" % sorted(listed ^ removed))' \
		$(STATUS_RESULTS)/eco_removed.txt
	$(ORFS) FLOW_VARIANT=status CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/scripts/status_eco_hold.tcl \
		RUN_LOG_NAME_STEM=6_0_2_status_hold
	$(ORFS) FLOW_VARIANT=status ROUTE_CORES=$(ECO_CHECK_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/status_eco_drc_base.tcl \
		RUN_LOG_NAME_STEM=6_0_3_status_drc_base
	rm -f $(STATUS_RESULTS)/eco_route_extra.txt
	for session in 1 2 3 4 5 6; do \
		rm -f $(STATUS_RESULTS)/eco_route_retry; \
		$(ORFS) FLOW_VARIANT=status ROUTE_CORES=$(ECO_ROUTE_CORES) ECO_GUARD_NETS="$(ECO_GUARD_NETS)" run \
			RUN_SCRIPT=$(CURDIR)/flow/scripts/status_eco_route.tcl \
			RUN_LOG_NAME_STEM=6_0_4_status_route_$$session && break; \
		if [ ! -f $(STATUS_RESULTS)/eco_route_retry ] || [ $$session = 6 ]; then exit 1; fi; \
	done
	database=6_0_3_routed.odb; \
	for pass in 1 2 3 4; do \
		$(ORFS) FLOW_VARIANT=status ROUTE_CORES=$(ECO_CHECK_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/status_eco_check.tcl \
			RUN_LOG_NAME_STEM=6_0_5_status_check_$$pass CHECK_IN=$$database && break; \
		if [ ! -s $(STATUS_RESULTS)/eco_check_markers.txt ] || [ $$pass = 4 ]; then exit 1; fi; \
		$(ORFS) FLOW_VARIANT=status ROUTE_CORES=$(ECO_CHECK_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/status_eco_corners.tcl \
			RUN_LOG_NAME_STEM=6_0_6_status_corners_$$pass REPAIR_IN=$$database REPAIR_OUT=6_0_4_corners_$$pass.odb \
			|| exit 1; \
		database=6_0_4_corners_$$pass.odb; \
	done; \
	$(ORFS) FLOW_VARIANT=status ROUTE_CORES=$(ECO_CHECK_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/status_eco_fill.tcl \
		RUN_LOG_NAME_STEM=6_0_7_status_fill FILL_IN=$$database
	$(LEAF_CHECK) || { $(ORFS) FLOW_VARIANT=status run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_leaf_remedy.tcl \
		RUN_LOG_NAME_STEM=6_0_8_clock_leaf_remedy && $(LEAF_CHECK); }
	$(ORFS) FLOW_VARIANT=status do-6_report
	$(ORFS) FLOW_VARIANT=status do-gds

# TT clock slew at the leaf that set 1.2's clock slew, on the ECO's own extraction, before the final database is
# written. The remedy, a faster flavor of the leaf's driver, runs only when it is over.
LEAF_PIN := u_core_regs.comp_count_q[16]$$_SDFF_PP0_/CLK
LEAF_DRIVERS := clkbuf_2_3_0_u_core_regs.comp_clk clkbuf_2_3__f_u_core_regs.u_warp_gate.gclk
LEAF_CHECK = (LEAF_ODB=$(STATUS_RESULTS)/6_1_fill.odb LEAF_SDC=$(STATUS_RESULTS)/6_1_fill.sdc LEAF_PIN='$(LEAF_PIN)' \
	LEAF_LIMIT_PS=60 FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit flow/scripts/clock_leaf.tcl \
	> $(STATUS_RESULTS)/clock_leaf.log 2>&1; status=$$?; grep "^clock_leaf" $(STATUS_RESULTS)/clock_leaf.log; exit $$status)

# New-logic mutants of the release 1.3 patch, run by the patched copy's own script on the patched bench
ECO_MUTANT_JOBS ?= 4

.PHONY: eco-mutants
eco-mutants: eco-src
	cd $(ECO_SRC) && $(PYTHON) scripts/new_logic_mutants.py -j $(ECO_MUTANT_JOBS) --list $(CURDIR)/eco/new_logic_mutants.toml \
		--config $(CURDIR)/signoff/pwl.toml --work $(abspath $(ECO_WORK))/mutants $(ECO_MUTANT_ARGS)

# The errors-around-a-core-reset bench on the patched sources of 1.3; the ECO configuration's [[fault]] runs it.
.PHONY: eco-reset-errors
eco-reset-errors: eco-src
	cd $(ECO_SRC) && $(PYTHON) scripts/new_logic_mutants.py --config $(CURDIR)/signoff/pwl.toml \
		--work $(abspath $(ECO_WORK))/reset_errors --bench pwl_reset_errors_tb --plusargs '+seed=1' --plusargs '+seed=6'

# RELEASE 1.3 SIGN-OFF
# The ECO's database (make status-eco, which make signoff runs beside 1.2's sign-off run) gets its own views, sign-off
# run and the same project scripts as 1.2's.
STATUS_VIEWS := build/views-1.3

.PHONY: signoff-eco signoff-check-eco
signoff-eco:
	$(MAKE) views VIEWS_RESULTS=$(STATUS_RESULTS) VIEWS_DIR=$(STATUS_VIEWS)
	$(MAKE) signoff-check-eco

signoff-check-eco:
	@failed=""; \
	signoff run signoff/pwl_eco.toml -j $(NUM_CORES) --record || failed="$$failed signoff"; \
	$(MAKE) read-in VIEWS_RESULTS=$(STATUS_RESULTS) VIEWS_DIR=$(STATUS_VIEWS) READ_IN_DIR=build/read_in-1.3 \
		|| failed="$$failed read-in"; \
	$(CHECK_SLICES) SLICE_ODB=$(STATUS_ODB) RUN_LOG_NAME_STEM=6_check_slices_status || failed="$$failed slices"; \
	$(DESIGN_FIGURES) FIGURES_ODB=$(STATUS_ODB) RUN_LOG_NAME_STEM=6_design_figures_status || failed="$$failed figures"; \
	$(PYTHON) scripts/scan_shift.py --odb $(STATUS_ODB) --work build/scan-1.3/shift --jobs $(NUM_CORES) \
		|| failed="$$failed scan-sim"; \
	$(PYTHON) scripts/four_state.py --odb $(STATUS_ODB) --work build/scan-1.3/four_state || failed="$$failed four-state"; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "make signoff-eco: the ECO's sign-off run and every script passed"

# The root comparison on bad inputs: 1.2's synthesis against itself must give no root, and against a copy with its
# first AND2x2 gate turned into an OR2x2 must give roots whose cones hold that OR2x2.
ECO_BAD = $(ECO_WORK)/bad
ECO_CONES_BAD = $(PYTHON) scripts/eco_cones.py --before $(RESULTS)/1_2_yosys.v \
	--lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(CELL_LEFS)) --lib $(ECO_LIBS)

.PHONY: eco-roots-bad leaf-check-bad
eco-roots-bad:
	mkdir -p $(ECO_BAD)
	$(ECO_CONES_BAD) --after $(RESULTS)/1_2_yosys.v --work $(ECO_BAD)/same --out $(ECO_BAD)/same.tsv \
		| tee $(ECO_BAD)/same.log
	grep -q "points compared, .* 0 changed$$" $(ECO_BAD)/same.log
	awk '!done && /^  AND2x2_ASAP7_75t_[A-Z]+ / {sub(/AND2x2/, "OR2x2"); done = 1} {print}' $(RESULTS)/1_2_yosys.v \
		> $(ECO_BAD)/changed.v
	! cmp -s $(RESULTS)/1_2_yosys.v $(ECO_BAD)/changed.v
	$(ECO_CONES_BAD) --after $(ECO_BAD)/changed.v --work $(ECO_BAD)/changed --out $(ECO_BAD)/changed.tsv \
		| tee $(ECO_BAD)/changed.log
	grep -q "^eco_cones: root " $(ECO_BAD)/changed.log
	grep -q "^cell .* OR2x2_ASAP7_75t_" $(ECO_BAD)/changed.tsv
	@echo "eco-roots-bad: no root against itself, and the changed gate was found"

# The clock leaf check must fail on 1.2's database with a limit just below its 59.44 ps.
leaf-check-bad:
	mkdir -p $(ECO_WORK)
	! (LEAF_ODB=$(abspath $(SIGNED_ODB)) LEAF_SDC=$(RESULTS)/6_final.sdc LEAF_PIN='$(LEAF_PIN)' LEAF_LIMIT_PS=59 \
		LEAF_WORK=$(abspath $(ECO_WORK)) \
		FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit flow/scripts/clock_leaf.tcl > $(ECO_WORK)/leaf_bad.log 2>&1)
	grep "^clock_leaf: over the limit" $(ECO_WORK)/leaf_bad.log

# SCAN ENABLE HOLD
# Shift-mode hold from scan_en at the pclk endpoints of a signed database, on its sign-off run's parasitics, each
# corner in a session of its own. The bad input adds a hold false path from scan_en to pclk, which must fail.
SCAN_ENABLE_ODB ?= $(SIGNED_ODB)
SCAN_ENABLE_SPEF ?= $(abspath build/signoff/pwl/parasitics)
SCAN_ENABLE_WORK := build/scan_enable_hold
SCAN_ENABLE_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_enable_hold.tcl HOLD_ODB=$(abspath $(SCAN_ENABLE_ODB))

.PHONY: scan-enable-hold scan-enable-hold-bad
scan-enable-hold:
	for corner in SS FF; do \
		$(SCAN_ENABLE_RUN) RUN_LOG_NAME_STEM=scan_enable_hold_$$corner HOLD_CORNER=$$corner \
			HOLD_SPEF=$(SCAN_ENABLE_SPEF)/$$corner.spef HOLD_SDC=$(CURDIR)/constraints/pwl.sdc || exit 1; \
	done

scan-enable-hold-bad:
	mkdir -p $(SCAN_ENABLE_WORK)
	{ cat constraints/pwl.sdc; echo 'set_false_path -hold -from [get_ports scan_en] -to [get_clocks pclk]'; } \
		> $(SCAN_ENABLE_WORK)/pwl_no_hold.sdc
	! $(SCAN_ENABLE_RUN) RUN_LOG_NAME_STEM=scan_enable_hold_bad HOLD_CORNER=FF HOLD_SPEF=$(SCAN_ENABLE_SPEF)/FF.spef \
		HOLD_SDC=$(abspath $(SCAN_ENABLE_WORK))/pwl_no_hold.sdc
	@echo "scan-enable-hold-bad: the missing hold check was caught"

# INTEGRATION FIGURES
# The figures that the integration notes take from a signed database, each corner in a session of its own. The lines
# start with integration_figures.
FIGURES_DB ?= $(STATUS_ODB)
FIGURES_SPEF_DIR ?= $(abspath build/signoff/pwl_eco/parasitics)

.PHONY: integration-figures
integration-figures:
	for corner in SS FF; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/integration_figures.tcl RUN_LOG_NAME_STEM=integration_figures_$$corner \
			FIGURES_ODB=$(abspath $(FIGURES_DB)) FIGURES_CORNER=$$corner FIGURES_SPEF=$(FIGURES_SPEF_DIR)/$$corner.spef \
			FIGURES_SDC=$(CURDIR)/constraints/pwl.sdc || exit 1; \
	done
	grep -h "^integration_figures" $(WORK)/logs/asap7/pwl/base/integration_figures_*.log

# Timing of 1.2's signed database and the ECO's, each corner in a session of its own on the flow's extraction: the
# worst slack, the allocator's loop at SS and the paths through new cells. The lines start with eco_timing.
.PHONY: eco-timing
eco-timing:
	for corner in slow fast; do \
		$(ORFS) FLOW_VARIANT=eco CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl \
			RUN_LOG_NAME_STEM=eco_timing_$$corner TIMING_ODB=6_final.odb TIMING_TAG=1.2_$$corner || exit 1; \
		$(ORFS) FLOW_VARIANT=status CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl \
			RUN_LOG_NAME_STEM=eco_timing_$$corner TIMING_ODB=6_final.odb TIMING_TAG=1.3_$$corner || exit 1; \
	done
	grep -h "^eco_timing" $(WORK)/logs/asap7/pwl/eco/eco_timing_*.log $(WORK)/logs/asap7/pwl/status/eco_timing_*.log
