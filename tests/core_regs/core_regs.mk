# Saturation flag benches and mutants

.PHONY: core-regs-test flag-mutants

FLAG_TEST_BUILD ?= build/flag_test

# Benches of the core registers, the clip output and the top level
core-regs-test:
	$(PYTHON) tests/core_regs/flag_test.py run --build $(FLAG_TEST_BUILD)

# Mutants of the flag's lines, each run through the benches
flag-mutants:
	$(PYTHON) tests/core_regs/flag_test.py mutants --build $(FLAG_TEST_BUILD) --jobs 4
