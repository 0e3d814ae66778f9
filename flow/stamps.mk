# Content stamps of source files

ifndef STAMP_ROOT
STAMP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../build/stamps)

# Stamp paths of a list of sources
# A stage depends on its sources' stamps, not on the sources. A stamp is
# rewritten only when its source's content changes, so a fresh checkout,
# whose files all carry new dates, redoes no stage whose inputs are unchanged.
stamp = $(patsubst %,$(STAMP_ROOT)/%.sha1,$(1))

$(STAMP_ROOT)/%.sha1: %
	@mkdir -p $(@D)
	@sum=$$(sha1sum < $< | cut -d ' ' -f 1); \
	  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi
endif
