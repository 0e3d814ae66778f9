# Monitor interface check on copies of the block's abstract

.PHONY: monitor-interface-test

MONITOR_INTERFACE_TEST_BLOCK ?= tests/abstract/release_1.4.lef
MONITOR_INTERFACE_TEST_BUILD ?= build/monitor_interface_test

# Run the check on the block, on moved copies and on one with its straps moved
monitor-interface-test:
	$(PYTHON) tests/monitor_interface/interface_test.py --block $(MONITOR_INTERFACE_TEST_BLOCK) \
	  --work $(MONITOR_INTERFACE_TEST_BUILD)
