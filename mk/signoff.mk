# sign-off of every level and the project's own checks

SIGNOFF_DIR ?= build/signoff
CHECKS_DIR ?= $(SIGNOFF_DIR)/own
STA ?= sta

# Netlist simulations under scripts/sim/ on both final netlists, each ending
# with PASS or FAIL: scan shift through every chain, BIST with a stuck bit,
# and the four-state reset check in Icarus.
FINAL_NETLISTS := build/vbc_top/final.v build/vbc_slice/final.v
OWN_SIMS := scan_sim bist_sim reset_sim

sta_check = $(STA) -no_init -no_splash -threads $(THREADS) -exit
openroad_check = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

FLAT_MODES := func shift bist
FLAT_CORNERS := slow fast
FLAT_CHECKS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat_$(mode)_$(corner)))
SIM_CHECKS := $(addprefix sim_,$(OWN_SIMS))
OWN_CHECKS := $(FLAT_CHECKS) slvt_vbc_slice slvt_vbc_top chains_vbc_slice chains_vbc_top \
	utilization_vbc_slice placed_vbc_slice channels_vbc_top ir_vbc_top $(SIM_CHECKS)

# the slice as placed, before the clock tree
PLACED_SLICE_DB ?= build/vbc_slice/9_detail_place.odb

.PHONY: signoff own-checks

# Every level from its sources to GDS and its hand-off views, then sign-off
# at each level. The slice's sign-off run needs only the slice, so it runs
# beside the top's flow, on SIGNOFF_JOBS cores of its own.
SIGNOFF_JOBS ?= 6

signoff:
	$(MAKE) LEVEL=vbc_slice THREADS=$(SLICE_THREADS) final
	$(MAKE) LEVEL=vbc_slice THREADS=$(SLICE_THREADS) views
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/*.status
	{ signoff run signoff/vbc_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/vbc_slice > $(SIGNOFF_DIR)/vbc_slice.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/vbc_slice.status; } & \
	$(MAKE) LEVEL=vbc_top THREADS=$(THREADS) final; top=$$?; \
	wait; tail -1 $(SIGNOFF_DIR)/vbc_slice.log; exit $$top
	$(MAKE) LEVEL=vbc_slice THREADS=$(SLICE_THREADS) handoff
	$(MAKE) LEVEL=vbc_top THREADS=$(THREADS) handoff
	signoff run signoff/vbc_top.toml -j $(THREADS) --out $(SIGNOFF_DIR)/vbc_top > $(SIGNOFF_DIR)/vbc_top.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/vbc_top.status; \
	  tail -1 $(SIGNOFF_DIR)/vbc_top.log
	$(MAKE) THREADS=$(THREADS) own-checks SIGNOFF_LEVELS="vbc_slice vbc_top"

# A check's log and exit status. A failing check never stops the others.
run_check = mkdir -p $(CHECKS_DIR); { $(2); } > $(CHECKS_DIR)/$(1).log 2>&1; echo $$? > $(CHECKS_DIR)/$(1).status

$(CHECKS_DIR)/flat_%.status: FORCE
	$(call run_check,flat_$*,FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_REPORTS=$(CHECKS_DIR)/flat $(sta_check) scripts/flat_timing.tcl)

$(CHECKS_DIR)/slvt_%.status: FORCE
	$(call run_check,slvt_$*,LEVEL=$* $(sta_check) scripts/check_slvt.tcl)

$(CHECKS_DIR)/chains_%.status: FORCE
	$(call run_check,chains_$*,LEVEL=$* $(openroad_check) scripts/check_chains.tcl)

$(CHECKS_DIR)/utilization_vbc_slice.status: FORCE
	$(call run_check,utilization_vbc_slice,LEVEL=vbc_slice FLOORPLAN_DB=build/vbc_slice/2_floorplan.odb $(openroad_check) scripts/check_floorplan.tcl)

$(CHECKS_DIR)/placed_vbc_slice.status: FORCE
	$(call run_check,placed_vbc_slice,LEVEL=vbc_slice PLACED_DB=$(PLACED_SLICE_DB) LEGALIZED=1 $(openroad_check) scripts/check_floorplan.tcl)

$(CHECKS_DIR)/channels_vbc_top.status: FORCE
	$(call run_check,channels_vbc_top,LEVEL=vbc_top PLACED_DB=build/vbc_top/final.odb LEGALIZED=1 $(openroad_check) scripts/check_floorplan.tcl)

# The top's drop with each slice's power spread over its straps, from the
# power figures of the top's sign-off run.
$(CHECKS_DIR)/ir_vbc_top.status: FORCE
	$(call run_check,ir_vbc_top,TOP_IR_OUT=$(CHECKS_DIR)/top_ir $(openroad_check) scripts/top_ir.tcl)

$(CHECKS_DIR)/sim_%.status: FORCE
	$(call run_check,sim_$*,scripts/sim/$*.sh $(FINAL_NETLISTS))

# Summary: sign-off's verdict line at each level as it stands, then every
# check of our own with its figure and first miss. Make fails if any of our
# checks failed or a level's sign-off run exited with an error.
own-checks: $(foreach check,$(OWN_CHECKS),$(CHECKS_DIR)/$(check).status)
	@mkdir -p $(SIGNOFF_DIR)
	@failed=0; \
	{ \
	  echo "# sign-off summary, written by mk/signoff.mk on $$(date -u '+%Y-%m-%d %H:%M UTC') at commit $$(git rev-parse --short HEAD)"; \
	  for level in $(SIGNOFF_LEVELS); do \
	    printf '%-24s %s\n' signoff_$$level "$$(tail -1 $(SIGNOFF_DIR)/$$level.log)"; \
	    [ "$$(cat $(SIGNOFF_DIR)/$$level.status)" = 0 ] || failed=1; \
	  done; \
	  for check in $(OWN_CHECKS); do \
	    log=$(CHECKS_DIR)/$$check.log; \
	    case $$check in \
	      flat_*) pattern='^(PASS|FAIL) flat timing' ;; \
	      slvt_*) pattern='^(PASS|FAIL) SLVT share' ;; \
	      chains_*) pattern='^(PASS|FAIL) chain balance' ;; \
	      utilization_*) pattern='^(PASS|FAIL) utilization' ;; \
	      placed_*) pattern='^FIGURE utilization' ;; \
	      channels_*) pattern='^(PASS|FAIL) (channels|no standard cell in)' ;; \
	      ir_*) pattern='worst drop' ;; \
	      *) pattern='.' ;; \
	    esac; \
	    figure=$$(grep -E "$$pattern" $$log | tail -2 | sed 's/^\(PASS\|FAIL\|FIGURE\) //' | paste -sd ';' -); \
	    if [ "$$(cat $(CHECKS_DIR)/$$check.status)" = 0 ]; then \
	      verdict=PASS; \
	    else \
	      verdict=FAIL; \
	      failed=1; \
	      miss=$$(grep -E -m1 '^FAIL|^Error|ERROR' $$log); \
	      case "$$figure" in *"$${miss#FAIL }"*) ;; *) figure="$$figure;first miss: $$miss" ;; esac; \
	    fi; \
	    printf '%-24s %-5s %s\n' $$check $$verdict "$${figure#;}"; \
	  done; \
	} > $(SIGNOFF_DIR)/summary.txt; \
	cat $(SIGNOFF_DIR)/summary.txt; \
	exit $$failed

# Each of our checks must reject its bad input in tests/cases/. The flat and
# channel cases damage copies of the final databases.
CASES_DIR ?= $(SIGNOFF_DIR)/cases
CASE_TOP_DB ?= build/vbc_top/final.odb
CASE_SLICE_DB ?= build/vbc_slice/final.odb

.PHONY: own-check-cases
own-check-cases:
	@mkdir -p $(CASES_DIR)
	LEVEL=vbc_slice DESIGN=slvt_heavy NETLIST=tests/cases/slvt_heavy.v \
	  $(sta_check) scripts/check_slvt.tcl > $(CASES_DIR)/slvt_heavy.log 2>&1; \
	  grep '^FAIL SLVT share' $(CASES_DIR)/slvt_heavy.log
	LEVEL=vbc_slice DESIGN=chains_unbalanced NETLIST=tests/cases/chains_unbalanced.v CHAIN_LIST=tests/cases/chains_unbalanced.txt \
	  $(openroad_check) scripts/check_chains.tcl > $(CASES_DIR)/chains_unbalanced.log 2>&1; \
	  grep '^FAIL chain balance' $(CASES_DIR)/chains_unbalanced.log
	LEVEL=vbc_slice DESIGN=chains_unbalanced NETLIST=tests/cases/chains_unbalanced.v CHAIN_LIST=tests/cases/chains_miscounted.txt \
	  $(openroad_check) scripts/check_chains.tcl > $(CASES_DIR)/chains_miscounted.log 2>&1; \
	  grep '^FAIL chain list agrees' $(CASES_DIR)/chains_miscounted.log
	FLOORPLAN_DB=build/vbc_slice/2_floorplan.odb BAD_DB=$(CASES_DIR)/utilization_dense.odb \
	  $(openroad_check) tests/cases/utilization_dense.tcl > $(CASES_DIR)/utilization_dense_made.log 2>&1
	LEVEL=vbc_slice FLOORPLAN_DB=$(CASES_DIR)/utilization_dense.odb $(openroad_check) scripts/check_floorplan.tcl > $(CASES_DIR)/utilization_dense.log 2>&1; \
	  grep '^FAIL utilization' $(CASES_DIR)/utilization_dense.log
	PLACED_DB=$(CASE_TOP_DB) BAD_DB=$(CASES_DIR)/channels_wide.odb \
	  $(openroad_check) tests/cases/channels_wide.tcl > $(CASES_DIR)/channels_wide_made.log 2>&1
	LEVEL=vbc_top LEGALIZED=1 PLACED_DB=$(CASES_DIR)/channels_wide.odb $(openroad_check) scripts/check_floorplan.tcl > $(CASES_DIR)/channels_wide.log 2>&1; \
	  grep '^FAIL channels between' $(CASES_DIR)/channels_wide.log && grep '^FAIL no standard cell in' $(CASES_DIR)/channels_wide.log
	SLICE_DB=$(CASE_SLICE_DB) BAD_NETLIST=$(CASES_DIR)/flat_slow_slice.v BAD_SPEF=$(CASES_DIR)/flat_slow_slice.spef \
	  $(openroad_check) tests/cases/flat_slow_slice.tcl > $(CASES_DIR)/flat_slow_slice_made.log 2>&1
	FLAT_MODE=func FLAT_CORNER=slow SLICE_NETLIST=$(CASES_DIR)/flat_slow_slice.v SLICE_SPEF=$(CASES_DIR)/flat_slow_slice.spef \
	  FLAT_REPORTS=$(CASES_DIR)/flat $(sta_check) scripts/flat_timing.tcl > $(CASES_DIR)/flat_slow_slice.log 2>&1; \
	  grep '^FAIL flat timing' $(CASES_DIR)/flat_slow_slice.log && grep -q slow_warp_valid $(CASES_DIR)/flat/func_slow.setup.rpt
	$(PYTHON_EXE) tests/cases/scan_chains_mismatch.py build/vbc_top/scan_chains.txt $(CASES_DIR)/scan_chains_mismatch.txt \
	  > $(CASES_DIR)/scan_chains_mismatch_made.log 2>&1
	scripts/sim/scan_sim.sh --top-chains $(CASES_DIR)/scan_chains_mismatch.txt $(FINAL_NETLISTS) > $(CASES_DIR)/scan_chains_mismatch.log 2>&1; \
	  grep '^FAIL: chain trace' $(CASES_DIR)/scan_chains_mismatch.log && \
	  [ "$$(grep -c '^problem: top chain [012]: element' $(CASES_DIR)/scan_chains_mismatch.log)" = 3 ] && \
	  ! grep -q '^problem: top chain 3' $(CASES_DIR)/scan_chains_mismatch.log && \
	  grep '^resized: top chain 3: element 1 ' $(CASES_DIR)/scan_chains_mismatch.log
	$(PYTHON_EXE) tests/cases/scan_bad_netlist.py swap build/vbc_slice/final.v $(CASES_DIR)/scan_swapped_slice.v \
	  > $(CASES_DIR)/scan_swapped_made.log 2>&1
	scripts/sim/scan_sim.sh --slice-chains build/vbc_slice/scan_chains.txt build/vbc_top/final.v $(CASES_DIR)/scan_swapped_slice.v \
	  > $(CASES_DIR)/scan_swapped.log 2>&1; \
	  grep -E '^FAIL: (chain trace|scan shift)' $(CASES_DIR)/scan_swapped.log
	scripts/sim/bist_sim.sh $$(grep -v '^#' tests/cases/bist_wrong_bit.args) $(FINAL_NETLISTS) > $(CASES_DIR)/bist_wrong_bit.log 2>&1; \
	  grep '^FAIL: fault run: AHB-Lite record of slice 6 macro 2 differs in bits:' $(CASES_DIR)/bist_wrong_bit.log && \
	  grep '^record TAP slice 6 macro 2: .*differs$$' $(CASES_DIR)/bist_wrong_bit.log
	scripts/sim/bist_sim.sh $$(grep -v '^#' tests/cases/bist_wrong_element.args) $(FINAL_NETLISTS) > $(CASES_DIR)/bist_wrong_element.log 2>&1; \
	  grep '^FAIL: fault run: AHB-Lite record of slice 7 macro 11 differs in element:' $(CASES_DIR)/bist_wrong_element.log && \
	  grep '^record TAP slice 7 macro 11: .*differs$$' $(CASES_DIR)/bist_wrong_element.log
	for reset in ahb core tap; do \
	  scripts/sim/reset_sim.sh $$(grep -v '^#' tests/cases/reset_$${reset}_missing.args) $(FINAL_NETLISTS) \
	    > $(CASES_DIR)/reset_$${reset}_missing.log 2>&1; \
	  grep '^FAIL' $(CASES_DIR)/reset_$${reset}_missing.log || exit 1; \
	done
	env $$(grep -v '^#' tests/cases/top_ir_overload.args) TOP_IR_OUT=$(CASES_DIR)/top_ir_overload \
	  $(openroad_check) scripts/top_ir.tcl > $(CASES_DIR)/top_ir_overload.log 2>&1; \
	  grep -E '^top_ir: (VDD|VSS) power .* FAIL$$' $(CASES_DIR)/top_ir_overload.log
