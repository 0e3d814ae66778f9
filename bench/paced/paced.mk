# Paced bench: power at the sensor's pace and with the block idle

PACED_CONFIG := signoff/terceira_enc_paced.toml
PACED_DESIGN := build/paced/design.json
PACED_OUT ?= build/signoff
PACED_FINAL ?= build/flow/final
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

# Keep the paced configuration's layout, modes, macros and crossings those of the block's
paced-config: $(PACED_DESIGN)
	$(PYTHON) scripts/check_config.py $(CONFIG) $(PACED_CONFIG) --own include,design,power,goal --own-vars run --own-bench

paced-design: $(PACED_DESIGN)

# Take the RTL and everything else from design.json, and put in the paced bench
PACED_BENCH = {"top": "tb_paced", "files": ["bench/paced/tb_paced.sv"], "inc": [], "data": ["tests/paced"], \
  "seconds": 20, "plusargs": ["+test=paced", "+test=idle_enabled", "+test=idle_disabled"]}

$(PACED_DESIGN): design.json bench/paced/paced.mk
	mkdir -p $(@D)
	jq '.bench = $(PACED_BENCH)' design.json > $@.tmp
	mv $@.tmp $@

# Sign-off's bench checks on the RTL with the paced runs
paced-bench: $(PACED_DESIGN)
	$(SIGNOFF) run $(PACED_CONFIG) --only lock,design,bench --out $(PACED_OUT)/paced-bench

# Power of each run on a routed layout; PACED_FINAL and PACED_NETLIST name another layout
# The three runs go side by side, each sign-off in its own folder. The paced run
# is judged against the power goal. With --only the goals check also reports the
# locked goals whose figures these runs do not make, so only the power goal's
# item is judged. The idle runs are measurements with no goal of their own, so
# they leave the goals check out and print their figure alone.
paced-power: $(PACED_DESIGN)
	mkdir -p $(PACED_OUT)
	status=0; \
	for run in $(PACED_RUNS); do \
	  out=$(PACED_OUT)/$$(echo paced-$$run | sed 's/paced-paced/paced/; s/_/-/g'); \
	  groups=$$([ $$run = paced ] && echo power,goals || echo power); \
	  $(SIGNOFF) run $(PACED_CONFIG) --only $$groups -D run=$$run -D final=$(PACED_FINAL) -D netlist=$(PACED_NETLIST) \
	    --out $$out > $$out.log 2>&1 & \
	done; \
	wait; \
	for run in $(PACED_RUNS); do \
	  out=$(PACED_OUT)/$$(echo paced-$$run | sed 's/paced-paced/paced/; s/_/-/g'); \
	  check=$$(grep -E '^(PASS|FAIL|ERROR) +power ' $$out.log | tr -s ' '); \
	  if [ $$run = paced ]; then \
	    goal=$$(jq -r '.checks.goals.items[] | select(.name == "power_mw") | .status + " " + .text' $$out/report.json 2>/dev/null); \
	    grep -q "^PASS  power" $$out.log && [ "$${goal%% *}" = pass ] || status=1; \
	    echo "paced-power: $$run: $$check, goal power_mw: $${goal:-not judged} ($$out)"; \
	  else \
	    figure=$$(jq -r '.figures.power_mw // empty | . * 1000 | round / 1000' $$out/report.json 2>/dev/null); \
	    grep -q "^PASS  power" $$out.log && [ -n "$$figure" ] || status=1; \
	    echo "paced-power: $$run: $$check, measured $${figure:-no figure} mW, no goal ($$out)"; \
	  fi; \
	done; \
	exit $$status
