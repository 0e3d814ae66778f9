# Paced bench: power at the sensor's pace and with the block idle

PACED_PERIODS ?= 867 769
PACED_CONFIG_867 := signoff/terceira_enc_paced.toml
PACED_CONFIG_769 := signoff/terceira_enc_paced_1300.toml
PACED_DESIGN_867 := build/paced/design.json
PACED_DESIGN_769 := build/paced/design_1300.json
PACED_OUT ?= $(OUTLINE_DIR)/signoff
PACED_TAG ?=
PACED_FINAL ?= $(OUTLINE_DIR)/flow/final
PACED_NETLIST ?= build/synth/LANES5
PACED_RUNS := paced idle_enabled idle_disabled

.PHONY: paced-vectors paced-vectors-check paced-config paced-design paced-bench paced-power

# Regenerate tests/paced from the reference model
paced-vectors:
	$(PYTHON) model/gen_paced.py

# Compare the committed vectors with a fresh copy from the generator
paced-vectors-check:
	rm -rf build/paced/vectors
	$(PYTHON) model/gen_paced.py --out build/paced/vectors > /dev/null
	diff -r -q tests/paced build/paced/vectors && echo "paced-vectors-check: tests/paced equals the generator's output"

# Keep each paced configuration's layout, modes, macros and crossings those of
# the block's at its grade, and the two paced configurations alike but for the period
paced-config: $(PACED_DESIGN_867) $(PACED_DESIGN_769)
	status=0; \
	$(PYTHON) scripts/check_config.py signoff/terceira_enc.toml $(PACED_CONFIG_867) --own design,power,goal --own-vars run --own-bench || status=1; \
	$(PYTHON) scripts/check_config.py signoff/terceira_enc_1300.toml $(PACED_CONFIG_769) --own design,power,goal --own-vars run --own-bench || status=1; \
	$(PYTHON) scripts/check_config.py $(PACED_CONFIG_867) $(PACED_CONFIG_769) --own include,design || status=1; \
	exit $$status

paced-design: $(PACED_DESIGN_867) $(PACED_DESIGN_769)

# Take the RTL and everything else from the grade's design file, and put in the paced bench
PACED_BENCH = {"top": "tb_paced", "files": ["bench/paced/tb_paced.sv"], "inc": [], "data": ["tests/paced"], \
  "seconds": 20, "plusargs": ["+test=paced", "+test=idle_enabled", "+test=idle_disabled"]}

$(PACED_DESIGN_867): design.json
$(PACED_DESIGN_769): design_1300.json

$(PACED_DESIGN_867) $(PACED_DESIGN_769): bench/paced/paced.mk
	mkdir -p $(@D)
	jq '.bench = $(PACED_BENCH)' $(filter %.json,$^) > $@.tmp
	mv $@.tmp $@

# Sign-off's bench checks on the RTL with the paced runs, at each grade
paced-bench:
	status=0; \
	for period in $(PACED_PERIODS); do \
	  $(MAKE) --no-print-directory paced-bench-$$period || status=1; \
	done; \
	exit $$status

paced-bench-%: $(PACED_DESIGN_867) $(PACED_DESIGN_769)
	@test -n "$(PACED_CONFIG_$*)" || { echo "paced-bench: FAIL, no paced configuration at $* ps"; exit 1; }
	$(SIGNOFF) run $(PACED_CONFIG_$*) --only lock,design,bench --out $(PACED_OUT)/paced-bench-$*

# Power of each run on a routed layout, at each grade
# PACED_FINAL and PACED_NETLIST name another layout, and PACED_TAG puts its
# outline into the output folders' names.
paced-power:
	status=0; \
	for period in $(PACED_PERIODS); do \
	  $(MAKE) --no-print-directory paced-power-$$period || status=1; \
	done; \
	exit $$status

# The three runs go side by side, each sign-off in its own folder. The paced run
# is judged against the power goal. With --only the goals check also reports the
# locked goals whose figures these runs do not make, so only the power goal's
# item is judged. The idle runs are measurements with no goal of their own, so
# they leave the goals check out and print their figure alone.
paced-power-%: $(PACED_DESIGN_867) $(PACED_DESIGN_769)
	@test -n "$(PACED_CONFIG_$*)" || { echo "paced-power: FAIL, no paced configuration at $* ps"; exit 1; }
	mkdir -p $(PACED_OUT)
	status=0; \
	for run in $(PACED_RUNS); do \
	  out=$(PACED_OUT)/$$(echo paced-$(PACED_TAG)-$$run-$* | sed 's/--/-/; s/-paced-/-/; s/_/-/g'); \
	  groups=$$([ $$run = paced ] && echo power,goals || echo power); \
	  $(SIGNOFF) run $(PACED_CONFIG_$*) --only $$groups -D run=$$run -D final=$(PACED_FINAL) -D netlist=$(PACED_NETLIST) \
	    --out $$out > $$out.log 2>&1 & \
	done; \
	wait; \
	for run in $(PACED_RUNS); do \
	  out=$(PACED_OUT)/$$(echo paced-$(PACED_TAG)-$$run-$* | sed 's/--/-/; s/-paced-/-/; s/_/-/g'); \
	  check=$$(grep -E '^(PASS|FAIL|ERROR) +power ' $$out.log | tr -s ' '); \
	  if [ $$run = paced ]; then \
	    goal=$$(jq -r '.checks.goals.items[] | select(.name == "power_mw") | .status + " " + .text' $$out/report.json 2>/dev/null); \
	    grep -q "^PASS  power" $$out.log && [ "$${goal%% *}" = pass ] || status=1; \
	    echo "paced-power: $* ps: $$run: $$check, goal power_mw: $${goal:-not judged} ($$out)"; \
	  else \
	    figure=$$(jq -r '.figures.power_mw // empty | . * 1000 | round / 1000' $$out/report.json 2>/dev/null); \
	    grep -q "^PASS  power" $$out.log && [ -n "$$figure" ] || status=1; \
	    echo "paced-power: $* ps: $$run: $$check, measured $${figure:-no figure} mW, no goal ($$out)"; \
	  fi; \
	done; \
	exit $$status
