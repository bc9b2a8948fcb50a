# ----------------------------------------------------------------------
# Makefile    Synthesis, layout and checks of the pearlite block
# ----------------------------------------------------------------------

include tools/tools.mk

SHELL        := /bin/bash
BUILD        := build
SYNTH_DIR    := $(BUILD)/synth
FLOW_DIR     := $(BUILD)/flow
LOG_DIR      := $(FLOW_DIR)/logs

# The frozen RTL, model, bench and cases with the patches of eco/
# applied in order, in a copy that every RTL step reads
SOURCE_DIR     := $(BUILD)/src
ECO_PATCHES    := eco/parser_counting.patch eco/parser_egress_filter.patch \
                  eco/closing_beat_cycle.patch eco/short_header_case.patch \
                  eco/xcheck_shortest_reset.patch
FROZEN_RTL     := $(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/files.f)
FROZEN_SOURCES := rtl/files.f $(FROZEN_RTL) design.json \
                  $(sort $(wildcard model/* tb/*.sv tb/models/* tests/cases/*))
RTL_LIST       := $(SOURCE_DIR)/files.f
RTL             = $(shell cat $(RTL_LIST))
CONSTRAINTS  := $(wildcard constraints/*.sdc)
FLOW_COMMON  := flow/settings.tcl flow/setup.tcl $(CONSTRAINTS) tools/tools.mk

OPENROAD     := openroad -no_init -threads 4 -exit
PLACED_DEF   := $(FLOW_DIR)/place.def
FINAL_DEF    := $(FLOW_DIR)/final.def
GDS          := $(FLOW_DIR)/pearlite.gds
PICTURE      := $(FLOW_DIR)/pearlite_place.png
ROUTED_PICTURE := $(FLOW_DIR)/pearlite_route.png
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_CONFIG := signoff/pearlite_1_3.toml

# Four jobs keep a whole sign-off run of this block near 30 GB
SIGNOFF_JOBS   := 4

export FLOW_BUILD   := $(FLOW_DIR)
export NETLIST      := $(SYNTH_DIR)/pearlite.v
export FLOW_THREADS := $(LAYOUT_THREADS)

.PHONY: all src synth floorplan pdn scan place cts route eco sram-lead gds flow check picture \
        leakage leakage-gds check-cts check-final check-leakage picture-final handoff \
        handoff-physical handoff-sdc handoff-liberty ci-flow signoff clean

all: leakage-gds check picture handoff

# ----------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes, not
# their dates. Its stamp holds one hash over its input files, and each
# stage counts the stamp of the stage before among its inputs.
# $(call stage,NAME,STAMP,INPUTS,OUTPUT,COMMAND)
define stage
	@mkdir -p $(dir $(2)) $(LOG_DIR)
	@hash=$$(sha256sum $(3) | sha256sum | cut -c1-64); \
	if [ -f $(2) ] && [ -f $(4) ] && [ "$$(cat $(2))" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    echo "$(1): running, log in $(LOG_DIR)/$(1).log"; \
	    rm -f $(2); \
	    if $(5) > $(LOG_DIR)/$(1).log 2>&1; then \
	        echo $$hash > $(2); \
	    else \
	        tail -n 30 $(LOG_DIR)/$(1).log; exit 1; \
	    fi; \
	fi
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

src:
	$(call stage,src,$(SOURCE_DIR)/src.hash,$(ECO_PATCHES) $(FROZEN_SOURCES) scripts/eco_design.py,\
	    $(SOURCE_DIR)/design.json,rm -rf $(SOURCE_DIR) && mkdir -p $(SOURCE_DIR) && \
	    cp -r rtl model tb tests design.json $(SOURCE_DIR)/ && \
	    $(foreach patch,$(ECO_PATCHES),patch -p1 -s -d $(SOURCE_DIR) < $(patch) &&) \
	    python3 scripts/eco_design.py $(SOURCE_DIR))

# Synthesis hashes the patched RTL itself, so that a patch to the bench
# or the cases alone does not run it again
synth: src
	$(call stage,synth,$(SYNTH_DIR)/synth.hash,$(RTL_LIST) $(RTL) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,$(NETLIST),\
	    $(SYNTH_RUN) $(RTL_LIST) constraints/pearlite_func.sdc $(SYNTH_DIR) $(SYNTH_THREADS))

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own.

floorplan: synth
	$(call stage,floorplan,$(FLOW_DIR)/floorplan.hash,$(SYNTH_DIR)/synth.hash flow/floorplan.tcl $(FLOW_COMMON),\
	    $(FLOW_DIR)/floorplan.odb,$(ROUTER_RUN) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(FLOW_DIR)/pdn.hash,$(FLOW_DIR)/floorplan.hash flow/pdn.tcl $(FLOW_COMMON),\
	    $(FLOW_DIR)/pdn.odb,$(ROUTER_RUN) flow/pdn.tcl)

scan: pdn
	$(call stage,scan,$(FLOW_DIR)/scan.hash,$(FLOW_DIR)/pdn.hash flow/scan.tcl $(FLOW_COMMON),\
	    $(FLOW_DIR)/scan.odb,$(ROUTER_RUN) flow/scan.tcl)

place: scan
	$(call stage,place,$(FLOW_DIR)/place.hash,$(FLOW_DIR)/scan.hash flow/place.tcl $(FLOW_COMMON),\
	    $(FLOW_DIR)/place.odb,$(ROUTER_RUN) flow/place.tcl)

cts: place
	$(call stage,cts,$(FLOW_DIR)/cts.hash,$(FLOW_DIR)/place.hash flow/cts.tcl $(FLOW_COMMON),\
	    $(FLOW_DIR)/cts.odb,$(ROUTER_RUN) flow/cts.tcl)

route: cts
	$(call stage,route,$(FLOW_DIR)/route.hash,$(FLOW_DIR)/cts.hash flow/route.tcl $(FLOW_COMMON),\
	    $(FLOW_DIR)/route.odb,$(ROUTER_RUN) flow/route.tcl)

eco: route
	$(call stage,eco,$(FLOW_DIR)/eco.hash,$(FLOW_DIR)/route.hash flow/eco.tcl $(FLOW_COMMON),\
	    $(FLOW_DIR)/eco.odb,$(ROUTER_RUN) flow/eco.tcl)

# The SRAM clock leads are measured on the routed wires and set again
sram-lead: eco
	$(call stage,sram-lead,$(FLOW_DIR)/sram_lead.hash,$(FLOW_DIR)/eco.hash flow/sram_lead.tcl $(FLOW_COMMON),\
	    $(FLOW_DIR)/sram_lead.odb,$(ROUTER_RUN) flow/sram_lead.tcl)

# The routed DEF is merged with the cell layouts by KLayout
gds: sram-lead
	$(call stage,gds,$(FLOW_DIR)/gds.hash,$(FLOW_DIR)/sram_lead.hash flow/gds.py,\
	    $(GDS),$(KLAYOUT_PYTHON) flow/gds.py $(FINAL_DEF) $(GDS))

# The routed layout ends with the timing ECO, the SRAM leads and its GDS
flow: gds

# ----------------------------------------------------------------------
# Leakage-recovery ECO
# ----------------------------------------------------------------------

# Cells with slack are swapped to RVT on a copy of the routed database,
# in a build folder of its own, so that the routed database stays as the
# flow wrote it. The script holds its own settings.
LEAKAGE_DIR := $(BUILD)/leakage
LEAKAGE_DEF := $(LEAKAGE_DIR)/final.def
LEAKAGE_GDS := $(LEAKAGE_DIR)/pearlite.gds

leakage leakage-gds: private LOG_DIR := $(LEAKAGE_DIR)/logs

leakage: sram-lead
	$(call stage,leakage,$(LEAKAGE_DIR)/leakage.hash,$(FLOW_DIR)/sram_lead.hash flow/leakage.tcl $(FLOW_COMMON),\
	    $(LEAKAGE_DIR)/leakage.odb,cp $(FLOW_DIR)/sram_lead.odb $(LEAKAGE_DIR)/start.odb && \
	    FLOW_BUILD=$(LEAKAGE_DIR) $(ROUTER_RUN) flow/leakage.tcl)

leakage-gds: leakage
	$(call stage,leakage-gds,$(LEAKAGE_DIR)/gds.hash,$(LEAKAGE_DIR)/leakage.hash flow/gds.py,\
	    $(LEAKAGE_GDS),$(KLAYOUT_PYTHON) flow/gds.py $(LEAKAGE_DEF) $(LEAKAGE_GDS))

# ----------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------

check: place
	LAYOUT_DEF=$(PLACED_DEF) $(OPENROAD) scripts/check_floorplan.tcl
	LAYOUT_DEF=$(PLACED_DEF) $(OPENROAD) scripts/vt_mix.tcl

picture: place
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$(PICTURE) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# Clock trees at both corners, on the placed tree and on the final layout
check-cts: cts
	LAYOUT_DEF=$(FLOW_DIR)/cts.def CLOCK_CORNER=SS $(OPENROAD) scripts/clock_tree.tcl
	LAYOUT_DEF=$(FLOW_DIR)/cts.def CLOCK_CORNER=FF $(OPENROAD) scripts/clock_tree.tcl

# Every check runs, and the target fails if any did. The RVT floor
# belongs to the leakage ECO, so the routed layout before it is checked
# without it.
RVT_MINIMUM := 0.30

check-final: gds
	@status=0; \
	LAYOUT_DEF=$(FINAL_DEF) CLOCK_CORNER=SS $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	LAYOUT_DEF=$(FINAL_DEF) CLOCK_CORNER=FF $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	LAYOUT_DEF=$(FINAL_DEF) $(OPENROAD) scripts/vt_mix.tcl || status=1; \
	LAYOUT_DEF=$(FINAL_DEF) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

check-leakage: leakage-gds
	@status=0; \
	LAYOUT_DEF=$(LEAKAGE_DEF) CLOCK_CORNER=SS $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	LAYOUT_DEF=$(LEAKAGE_DEF) CLOCK_CORNER=FF $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	LAYOUT_DEF=$(LEAKAGE_DEF) RVT_MINIMUM=$(RVT_MINIMUM) $(OPENROAD) scripts/vt_mix.tcl || status=1; \
	LAYOUT_DEF=$(LEAKAGE_DEF) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

picture-final: leakage-gds
	LAYOUT_DEF=$(LEAKAGE_DEF) LAYOUT_IMAGE=$(ROUTED_PICTURE) LAYOUT_VIEW=routed QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The views of the final layout for chip integration: GDS, LEF abstract,
# netlists, SPEF, each mode's constraints, and a Liberty model per mode
# and corner. Each session writes one part, and each Liberty model has a
# session to its own corner.
HANDOFF_DIR    ?= $(BUILD)/handoff
HANDOFF_FLOW   := $(LEAKAGE_DIR)
HANDOFF_STAGE  := leakage
HANDOFF_INPUTS := $(HANDOFF_FLOW)/$(HANDOFF_STAGE).hash flow/handoff.tcl $(FLOW_COMMON)
HANDOFF_VIEWS  := $(HANDOFF_DIR)/physical.hash $(HANDOFF_INPUTS)
HANDOFF_RUN    := HANDOFF_DIR=$(HANDOFF_DIR) FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_STAGE=$(HANDOFF_STAGE) \
                  $(ROUTER_RUN) flow/handoff.tcl

handoff-physical: leakage
	$(call stage,handoff-physical,$(HANDOFF_DIR)/physical.hash,$(HANDOFF_INPUTS),\
	    $(HANDOFF_DIR)/pearlite.spef,HANDOFF_VIEW=physical $(HANDOFF_RUN))

handoff-sdc: handoff-physical
	$(call stage,handoff-sdc-func,$(HANDOFF_DIR)/sdc-func.hash,$(HANDOFF_VIEWS),\
	    $(HANDOFF_DIR)/pearlite_func.sdc,HANDOFF_VIEW=sdc HANDOFF_MODE=func $(HANDOFF_RUN))
	$(call stage,handoff-sdc-shift,$(HANDOFF_DIR)/sdc-shift.hash,$(HANDOFF_VIEWS),\
	    $(HANDOFF_DIR)/pearlite_shift.sdc,HANDOFF_VIEW=sdc HANDOFF_MODE=shift $(HANDOFF_RUN))

handoff-liberty: handoff-physical
	$(call stage,handoff-func-ss,$(HANDOFF_DIR)/func-ss.hash,$(HANDOFF_VIEWS),\
	    $(HANDOFF_DIR)/pearlite_func_ss.lib,HANDOFF_VIEW=timing HANDOFF_MODE=func HANDOFF_CORNER=SS $(HANDOFF_RUN))
	$(call stage,handoff-func-tt,$(HANDOFF_DIR)/func-tt.hash,$(HANDOFF_VIEWS),\
	    $(HANDOFF_DIR)/pearlite_func_tt.lib,HANDOFF_VIEW=timing HANDOFF_MODE=func HANDOFF_CORNER=TT $(HANDOFF_RUN))
	$(call stage,handoff-func-ff,$(HANDOFF_DIR)/func-ff.hash,$(HANDOFF_VIEWS),\
	    $(HANDOFF_DIR)/pearlite_func_ff.lib,HANDOFF_VIEW=timing HANDOFF_MODE=func HANDOFF_CORNER=FF $(HANDOFF_RUN))
	$(call stage,handoff-shift-ss,$(HANDOFF_DIR)/shift-ss.hash,$(HANDOFF_VIEWS),\
	    $(HANDOFF_DIR)/pearlite_shift_ss.lib,HANDOFF_VIEW=timing HANDOFF_MODE=shift HANDOFF_CORNER=SS $(HANDOFF_RUN))
	$(call stage,handoff-shift-tt,$(HANDOFF_DIR)/shift-tt.hash,$(HANDOFF_VIEWS),\
	    $(HANDOFF_DIR)/pearlite_shift_tt.lib,HANDOFF_VIEW=timing HANDOFF_MODE=shift HANDOFF_CORNER=TT $(HANDOFF_RUN))
	$(call stage,handoff-shift-ff,$(HANDOFF_DIR)/shift-ff.hash,$(HANDOFF_VIEWS),\
	    $(HANDOFF_DIR)/pearlite_shift_ff.lib,HANDOFF_VIEW=timing HANDOFF_MODE=shift HANDOFF_CORNER=FF $(HANDOFF_RUN))

handoff: leakage-gds handoff-physical handoff-sdc handoff-liberty
	cp $(LEAKAGE_GDS) $(HANDOFF_DIR)/pearlite.gds
	@cd $(HANDOFF_DIR) && ls -l pearlite.gds pearlite.lef pearlite.v pearlite_pg.v pearlite.spef \
	    pearlite_func.sdc pearlite_shift.sdc pearlite_func_ss.lib pearlite_func_tt.lib pearlite_func_ff.lib \
	    pearlite_shift_ss.lib pearlite_shift_tt.lib pearlite_shift_ff.lib

# ----------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------

# The flow through detailed routing, held to the router's figures and
# the open items in signoff/pending
ci-flow: route
	tclsh scripts/route_check.tcl $(FLOW_DIR)/reports signoff/pending

# make signoff runs the whole sign-off beside the project's own checks
# on the final layout. SIGNOFF_FLAGS can add --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS  := $(BUILD)/signoff-logs

# The fault scan_enable_tied damages the placed netlist, so it is built
# here although the own checks shift the final one. (CHECK_DIR is set
# further down, so the path is written out.)
signoff: leakage-gds flow $(BUILD)/checks/pearlite_place.v
	$(MAKE) --no-print-directory handoff
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_LOGS)/pearlite_1_3.log 2>&1 & job=$$!; \
	tclsh scripts/route_check.tcl $(FLOW_DIR)/reports signoff/pending || status=1; \
	$(MAKE) --no-print-directory check-leakage || status=1; \
	$(MAKE) --no-print-directory picture-final || status=1; \
	$(MAKE) --no-print-directory check-views LAYOUT_DEF=$(LEAKAGE_DEF) || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LEAKAGE_DIR)/leakage.odb EQUIV_DIR=$(BUILD)/equiv-leakage || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(CHECK_DIR)/pearlite_leakage.v || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(CHECK_DIR)/pearlite_leakage.v || status=1; \
	wait $$job || status=1; tail -n 40 $(SIGNOFF_LOGS)/pearlite_1_3.log; \
	exit $$status

clean:
	rm -rf $(SOURCE_DIR) $(SYNTH_DIR) $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.spef \
	    $(FLOW_DIR)/*.gds $(FLOW_DIR)/*.hash $(FLOW_DIR)/reports $(LOG_DIR) $(LEAKAGE_DIR) \
	    $(HANDOFF_DIR)

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The default is the database of the last layout stage that exists, in
# the order of EQUIV_STAGES, written out as Verilog by the router. A
# database older than the one before it is left from an earlier run and
# ends the search. Any netlist or database can be given instead (make
# equiv EQUIV_NETLIST=build/synth/pearlite.v), and then only synthesis
# is brought up to date for its stages.
EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_STAGES  := scan place cts route eco sram_lead
EQUIV_NETLIST ?=

.PHONY: equiv

equiv: $(if $(EQUIV_NETLIST),synth,flow)
	@netlist="$(EQUIV_NETLIST)"; \
	if [ -z "$$netlist" ]; then \
	    for stage in $(EQUIV_STAGES); do \
	        database=$(FLOW_DIR)/$$stage.odb; \
	        if [ ! -f $$database ] || [ -n "$$netlist" -a $$database -ot "$$netlist" ]; then break; fi; \
	        netlist=$$database; \
	    done; \
	fi; \
	if [ -z "$$netlist" ]; then echo "equiv: no layout database to prove"; exit 1; fi; \
	mkdir -p $(EQUIV_DIR); \
	$(EQUIV_RUN) $(RTL_LIST) $$netlist $(SYNTH_DIR)/stages $(EQUIV_DIR) $(EQUIV_THREADS) $(EQUIV_BUDGET)

# ----------------------------------------------------------------------
# Scan shift and reset simulations
# ----------------------------------------------------------------------

# SCAN_NETLIST may name a routed netlist in place of the placed one,
# and XCHECK_NETLIST names the netlist that xcheck-netlist runs.
CHECK_DIR      := $(BUILD)/checks
CELL_DIR       := $(CHECK_DIR)/cells
KIT_VERILOG    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS    := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
SCAN_NETLIST   ?= $(CHECK_DIR)/pearlite_place.v
SCAN_TABLE     := $(CHECK_DIR)/scan_chains.txt
XCHECK_NETLIST ?= $(NETLIST)

.PHONY: scan-sim xcheck xcheck-netlist

# The kit models RVT cells only. Each Vt gets a renamed copy, without
# the primitive tables, which only the kit's sequential cells use and
# which tests/scan/seq_cells.v replaces.
$(CELL_DIR)/cells.f: tests/scan/seq_cells.v
	@mkdir -p $(CELL_DIR)
	@rm -f $@.new
	@for vt in L SL R; do \
	    for model in $(KIT_VERILOG)/asap7sc7p5t_AO_RVT_TT_201020.v \
	                 $(KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	                 $(KIT_VERILOG)/asap7sc7p5t_OA_RVT_TT_201020.v \
	                 $(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	                 $(KIT_VERILOG)/empty.v tests/scan/seq_cells.v; do \
	        copy=$(CELL_DIR)/$${vt}_$$(basename $$model); \
	        awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $$model \
	            | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $$copy || exit 1; \
	        grep -q '^module' $$copy || { echo "no cell models in $$model"; exit 1; }; \
	        echo $$copy >> $@.new; \
	    done; \
	done
	@mv $@.new $@

# A netlist of any layout stage's DEF, such as pearlite_final.v, and of
# the leakage ECO's DEF
$(CHECK_DIR)/pearlite_place.v: place
$(CHECK_DIR)/pearlite_leakage.v: $(LEAKAGE_DEF)
	@mkdir -p $(CHECK_DIR)
	LAYOUT_DEF=$< LAYOUT_NETLIST=$@ $(OPENROAD) scripts/def_netlist.tcl > $(CHECK_DIR)/def_netlist.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/def_netlist.log; exit 1; }
$(CHECK_DIR)/pearlite_%.v: $(FLOW_DIR)/%.def
	@mkdir -p $(CHECK_DIR)
	LAYOUT_DEF=$< LAYOUT_NETLIST=$@ $(OPENROAD) scripts/def_netlist.tcl > $(CHECK_DIR)/def_netlist.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/def_netlist.log; exit 1; }

scan-sim: $(SCAN_NETLIST) $(CELL_DIR)/cells.f
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_TABLE=$(SCAN_TABLE) $(OPENROAD) scripts/scan_chains.tcl \
	    > $(CHECK_DIR)/scan_chains.log 2>&1 || { tail -n 5 $(CHECK_DIR)/scan_chains.log; exit 1; }
	$(SIM_RUN) $(SIM_NETLIST) -f $(CELL_DIR)/cells.f $(SCAN_NETLIST) $(SRAM_MODELS) \
	    tests/scan/scan_shift_tb.sv --top scan_shift_tb +chains=$(SCAN_TABLE)

xcheck: src $(CELL_DIR)/cells.f
	$(SIM_RUN) $(RTL) $(SRAM_MODELS) $(CELL_DIR)/L_seq_cells.v $(SOURCE_DIR)/tb/xcheck_tb.sv --top xcheck_tb

xcheck-netlist: src $(XCHECK_NETLIST) $(CELL_DIR)/cells.f
	$(SIM_RUN) $(SIM_NETLIST) -f $(CELL_DIR)/cells.f $(XCHECK_NETLIST) $(SRAM_MODELS) \
	    $(SOURCE_DIR)/tb/xcheck_tb.sv --top xcheck_tb

# ----------------------------------------------------------------------
# Ordering model checks (outside CI)
# ----------------------------------------------------------------------

include formal/model.mk

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The bench, mutants and coverage run beside the flow, and the early
# sign-off run starts as soon as the design is placed. Every part runs
# and the target fails if any failed.
CI_DIR     := $(BUILD)/ci
CI_SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j 4

.PHONY: ci
ci:
	@mkdir -p $(CI_DIR); status=0; \
	function_job=""; \
	if $(MAKE) --no-print-directory src; then \
	    $(CI_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function \
	        > $(CI_DIR)/function.log 2>&1 & function_job=$$!; \
	else status=1; fi; \
	$(MAKE) --no-print-directory place check || status=1; \
	early_job=""; \
	if [ -f $(PLACED_DEF) ]; then \
	    $(CI_SIGNOFF) --early $(PLACED_DEF) --out $(CI_DIR)/early > $(CI_DIR)/early.log 2>&1 & early_job=$$!; \
	fi; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/route.odb || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	if [ -n "$$function_job" ]; then wait $$function_job || status=1; tail -n 12 $(CI_DIR)/function.log; \
	else echo "bench: no patched sources"; status=1; fi; \
	if [ -n "$$early_job" ]; then wait $$early_job || status=1; tail -n 12 $(CI_DIR)/early.log; \
	else echo "early sign-off: no placed design"; status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------
# Own checks on given files
# ----------------------------------------------------------------------

# These check a layout, report or netlist as it stands and rebuild
# nothing, so they also serve on a copy whose files were damaged on
# purpose. LAYOUT_DEF and SCAN_NETLIST name other files.
LAYOUT_DEF    ?= $(FINAL_DEF)
CLOCK_CORNERS ?= SS FF
ROUTE_REPORTS ?= $(FLOW_DIR)/reports

.PHONY: check-def floorplan-def vt-mix-def clock-tree-def route-figures scan-sim-netlist

check-def: floorplan-def vt-mix-def

floorplan-def:
	LAYOUT_DEF=$(LAYOUT_DEF) $(OPENROAD) scripts/check_floorplan.tcl

# The RVT floor holds only on the leakage ECO's layout (VT_FLOOR=0.30)
VT_FLOOR ?= 0

vt-mix-def:
	LAYOUT_DEF=$(LAYOUT_DEF) RVT_MINIMUM=$(VT_FLOOR) $(OPENROAD) scripts/vt_mix.tcl

# A routed DEF is extracted at each corner, which takes about ten
# minutes a corner on the final DEF.
clock-tree-def:
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    LAYOUT_DEF=$(LAYOUT_DEF) CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	done; \
	exit $$status

route-figures:
	tclsh scripts/route_check.tcl $(ROUTE_REPORTS) signoff/pending

scan-sim-netlist: $(CELL_DIR)/cells.f
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan_shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_TABLE=$(SCAN_TABLE) $(OPENROAD) scripts/scan_chains.tcl \
	    > $(CHECK_DIR)/scan_chains.log 2>&1 || { tail -n 5 $(CHECK_DIR)/scan_chains.log; exit 1; }
	$(SIM_RUN) $(SIM_NETLIST) -f $(CELL_DIR)/cells.f $(SCAN_NETLIST) $(SRAM_MODELS) \
	    tests/scan/scan_shift_tb.sv --top scan_shift_tb +chains=$(SCAN_TABLE)

# The hand-off views against the final DEF and against flat timing of
# their own netlist and SPEF. Each mode and corner takes about three
# minutes, so the shift mode is timed at SS and FF alone. HANDOFF_DIR,
# LAYOUT_DEF and LAYOUT_SPEF name other files.
LAYOUT_SPEF        ?= $(HANDOFF_DIR)/pearlite.spef
VIEW_PARTS         ?= pins timing
VIEW_CORNERS_FUNC  ?= SS TT FF
VIEW_CORNERS_SHIFT ?= SS FF
VIEW_RUN           := HANDOFF_DIR=$(HANDOFF_DIR) LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$(LAYOUT_SPEF) \
                      $(OPENROAD) scripts/check_views.tcl

.PHONY: check-views

check-views:
	@status=0; \
	if [[ " $(VIEW_PARTS) " == *" pins "* ]]; then \
	    VIEW_CHECK=pins $(VIEW_RUN) || status=1; \
	fi; \
	if [[ " $(VIEW_PARTS) " == *" timing "* ]]; then \
	    for corner in $(VIEW_CORNERS_FUNC); do \
	        VIEW_CHECK=timing VIEW_MODE=func VIEW_CORNER=$$corner $(VIEW_RUN) || status=1; \
	    done; \
	    for corner in $(VIEW_CORNERS_SHIFT); do \
	        VIEW_CHECK=timing VIEW_MODE=shift VIEW_CORNER=$$corner $(VIEW_RUN) || status=1; \
	    done; \
	fi; \
	exit $$status

# Every port in place of the samples, outside CI and sign-off. Each mode
# and corner is split into VIEW_SWEEP_CHUNKS sessions of two threads,
# VIEW_SWEEP_JOBS at a time, because one session over all ports stopped
# the timer. A session without a verdict fails.
VIEW_SWEEP_DIR    ?= $(CHECK_DIR)/views-all
VIEW_SWEEP_CHUNKS ?= 8
VIEW_SWEEP_JOBS   ?= 4
VIEW_SWEEP_RUN    := HANDOFF_DIR=$(HANDOFF_DIR) LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$(LAYOUT_SPEF) \
                     VIEW_PORTS=all VIEW_CHECK=timing VIEW_CHUNKS=$(VIEW_SWEEP_CHUNKS) \
                     openroad -no_init -threads 2 -exit scripts/check_views.tcl

.PHONY: check-views-all

check-views-all:
	@rm -rf $(VIEW_SWEEP_DIR) && mkdir -p $(VIEW_SWEEP_DIR); \
	for chunk in $$(seq 0 $$(($(VIEW_SWEEP_CHUNKS) - 1))); do \
	    for corner in $(VIEW_CORNERS_FUNC); do echo func $$corner $$chunk; done; \
	    for corner in $(VIEW_CORNERS_SHIFT); do echo shift $$corner $$chunk; done; \
	done > $(VIEW_SWEEP_DIR)/sessions; \
	xargs -P $(VIEW_SWEEP_JOBS) -L 1 sh -c 'VIEW_MODE=$$0 VIEW_CORNER=$$1 VIEW_CHUNK=$$2 $(VIEW_SWEEP_RUN) \
	    > $(VIEW_SWEEP_DIR)/$$0_$$1_$$2.log 2>&1' < $(VIEW_SWEEP_DIR)/sessions; \
	status=0; \
	while read mode corner chunk; do \
	    log=$(VIEW_SWEEP_DIR)/$${mode}_$${corner}_$${chunk}.log; \
	    grep -h '^FAIL check_views\|^OPEN check_views' $$log; \
	    if grep -q '^check_views: FAIL' $$log; then status=1; \
	    elif ! grep -q '^check_views: every' $$log; then \
	        echo "FAIL check_views_all: $$mode $$corner chunk $$chunk ended without a verdict"; status=1; \
	    fi; \
	done < $(VIEW_SWEEP_DIR)/sessions; \
	echo "check_views_all: $$(cat $(VIEW_SWEEP_DIR)/*.log | grep -c '^PASS check_views') items passed," \
	     "$$(cat $(VIEW_SWEEP_DIR)/*.log | grep -c '^OPEN check_views') open," \
	     "$$(cat $(VIEW_SWEEP_DIR)/*.log | grep -c '^FAIL check_views') failed"; \
	exit $$status
