.PHONY: check-scan-tile check-scan-top check-reset check-fanout-tile check-fanout-top check-bumps check-slvt check-balance \
	check-scripts-selftest selftest-scan selftest-reset selftest-fanout selftest-slvt selftest-balance

CHECKS ?= $(BUILD)/checks
PYTHON ?= python3
CHECKS_TILE_DB ?= $(TILE)/place.odb
CHECKS_TOP_DB ?= $(TOP)/place.odb
comma := ,

# environment and command of the openroad scripts, which take the database or netlist in CHECK_DB
CHECK_ENV = env LEVEL=agu_tile STAGE=check BUILD=$(CHECKS) NUM_CORES=$(NUM_CORES)
CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

# scan shift through every chain
check-scan-tile: $(CHECKS_TILE_DB)
	NUM_CORES=$(NUM_CORES) OPENROAD=$(OPENROAD) $(PYTHON) scripts/scan_shift.py --db $(CHECKS_TILE_DB) --out $(CHECKS)/scan_tile

check-scan-top: $(CHECKS_TOP_DB) $(CHECKS_TILE_DB)
	NUM_CORES=$(NUM_CORES) OPENROAD=$(OPENROAD) $(PYTHON) scripts/scan_shift.py --db $(CHECKS_TOP_DB) --tile-db $(CHECKS_TILE_DB) --out $(CHECKS)/scan_top

# four-state reset simulation of the top rtl
check-reset:
	$(PYTHON) scripts/reset_sim.py --out $(CHECKS)/reset

# register fanout, flavour share and stage balance
check-fanout-tile: $(CHECKS_TILE_DB)
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) CHECK_DB=$(CHECKS_TILE_DB) $(CHECK_OPENROAD) scripts/register_fanout.tcl

check-fanout-top: $(CHECKS_TOP_DB)
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) CHECK_DB=$(CHECKS_TOP_DB) $(CHECK_OPENROAD) scripts/register_fanout.tcl

# the top's bump feed points, written from its grid, must equal the sign-off configuration's
check-bumps: $(TOP)/6_final.odb
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) CHECK_DB=$(TOP)/6_final.odb BUMPS_OUT=$(CHECKS)/agu_top.bumps.toml $(CHECK_OPENROAD) scripts/bump_sources.tcl
	diff signoff/agu_top.bumps.toml $(CHECKS)/agu_top.bumps.toml

# both levels are judged even when the first fails
check-slvt: $(CHECKS_TILE_DB) $(CHECKS_TOP_DB)
	@mkdir -p $(CHECKS)
	@status=0; \
	for database in $(CHECKS_TILE_DB) $(CHECKS_TOP_DB); do \
	  $(CHECK_ENV) CHECK_DB=$$database $(CHECK_OPENROAD) scripts/slvt_share.tcl || status=1; \
	done; \
	exit $$status

check-balance: $(CHECKS_TILE_DB)
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) CHECK_DB=$(CHECKS_TILE_DB) CHECK_SDC=constraints/agu_tile_func.sdc $(CHECK_OPENROAD) scripts/stage_balance.tcl

# each script must fail on its bad input, and say why
SELFTEST := $(CHECKS)/selftest

# case $(1) must exit nonzero and print $(2); $(3) is the command
define expect_failure
	@mkdir -p $(SELFTEST)
	@if $(3) > $(SELFTEST)/$(1).log 2>&1; then \
	  echo "FAIL  $(1): passed on its bad input, see $(SELFTEST)/$(1).log"; exit 1; \
	elif ! grep -q -F -- '$(2)' $(SELFTEST)/$(1).log; then \
	  echo "FAIL  $(1): failed without printing '$(2)', see $(SELFTEST)/$(1).log"; exit 1; \
	else \
	  echo "pass  $(1): $$(grep -m 1 -F -- '$(2)' $(SELFTEST)/$(1).log)"; \
	fi
endef

selftest-scan: $(CHECKS_TILE_DB)
	$(call expect_failure,scan_broken_si,pattern never seen at scan_out,\
	  NUM_CORES=$(NUM_CORES) OPENROAD=$(OPENROAD) $(PYTHON) scripts/scan_shift.py --db $(CHECKS_TILE_DB) \
	  --patch tests/cases/scan_broken_si.sed --out $(SELFTEST)/scan)

selftest-reset:
	$(call expect_failure,reset_no_full_reset,unknown values on control outputs,\
	  $(PYTHON) scripts/reset_sim.py --patch tests/cases/reset_no_full_reset.sed --out $(SELFTEST)/reset)

selftest-fanout:
	$(call expect_failure,fanout_wide,1 of 3 registers drive more than 24 sinks$(comma) worst 25,\
	  $(CHECK_ENV) CHECK_DB=tests/cases/fanout_wide.v $(CHECK_OPENROAD) scripts/register_fanout.tcl)

selftest-slvt:
	$(call expect_failure,slvt_heavy,slvt 40.0% of cells,\
	  $(CHECK_ENV) CHECK_DB=tests/cases/slvt_heavy.v $(CHECK_OPENROAD) scripts/slvt_share.tcl)

selftest-balance:
	$(call expect_failure,balance_skewed,stages spread over,\
	  $(CHECK_ENV) CHECK_DB=tests/cases/balance_skewed.v CHECK_SDC=tests/cases/balance_skewed.sdc \
	  $(CHECK_OPENROAD) scripts/stage_balance.tcl)

check-scripts-selftest: selftest-scan selftest-reset selftest-fanout selftest-slvt selftest-balance

# flat timing and clock tree across the hierarchy, in sta, on the layouts and
# parasitics that the sign-off runs of both levels wrote
.PHONY: check-flat-timing check-clock-tree selftest-flat-timing selftest-clock-tree

STA ?= sta
FLAT_TOP ?= $(SIGNOFF_OUT)/agu_top
FLAT_TILE ?= $(SIGNOFF_OUT)/agu_tile
FLAT_ENV = env LEVEL=agu_top STAGE=check NUM_CORES=$(NUM_CORES)
FLAT_STA = $(STA) -no_init -no_splash -threads $(NUM_CORES) -exit

# every mode and corner is judged even when one fails
check-flat-timing:
	@mkdir -p $(CHECKS)
	@status=0; \
	for mode in func shift; do \
	  for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	    $(FLAT_ENV) BUILD=$(CHECKS) TOP_SIGNOFF=$(FLAT_TOP) TILE_SIGNOFF=$(FLAT_TILE) MODE=$$mode CORNER=$$corner \
	      $(FLAT_STA) scripts/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

check-clock-tree:
	@mkdir -p $(CHECKS)
	@status=0; \
	for corner in $(SLOW_CORNER) $(TYPICAL_CORNER); do \
	  $(FLAT_ENV) BUILD=$(CHECKS) TOP_SIGNOFF=$(FLAT_TOP) TILE_SIGNOFF=$(FLAT_TILE) MODE=func CORNER=$$corner \
	    $(FLAT_STA) scripts/clock_tree.tcl || status=1; \
	done; \
	exit $$status

# the bad inputs run on the signed-off tile alone
FLAT_CASE = $(FLAT_ENV) BUILD=$(SELFTEST) TOP_SIGNOFF=$(FLAT_TILE) MODE=func CORNER=$(SLOW_CORNER)

selftest-flat-timing:
	$(call expect_failure,flat_timing_fast_clock,FAIL  setup slack,\
	  $(FLAT_CASE) TILE_SIGNOFF= SDC=tests/cases/flat_timing_fast_clock.sdc $(FLAT_STA) scripts/flat_timing.tcl)
	$(call expect_failure,flat_timing_unknown_port,flat_timing_unknown_port.sdc: Warning,\
	  $(FLAT_CASE) TILE_SIGNOFF= SDC=tests/cases/flat_timing_unknown_port.sdc $(FLAT_STA) scripts/flat_timing.tcl)
	$(call expect_failure,flat_timing_no_spef,missing input $(SELFTEST)/no_block/parasitics/$(SLOW_CORNER).spef,\
	  $(FLAT_CASE) TILE_SIGNOFF=$(SELFTEST)/no_block $(FLAT_STA) scripts/flat_timing.tcl)

selftest-clock-tree:
	$(call expect_failure,clock_tree_skewed,FAIL  global skew,\
	  $(FLAT_CASE) TILE_SIGNOFF= SDC=tests/cases/clock_tree_skewed.sdc $(FLAT_STA) scripts/clock_tree.tcl)
