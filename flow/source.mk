# The top's sources: the locked RTL, bench and tests with the release
# patches applied in order, in a copy that both grades' tops read. Included
# by the Makefile ahead of the stages.

SOURCE := build/source
PATCHED_SRC := $(SOURCE)/src
SOURCE_PATCHES := eco/wait_count.patch eco/queue_and_reset.patch eco/transfer_start.patch
SOURCE_FILES := design.json $(sort $(shell find rtl tb tests designs -type f))

.PHONY: source source-design source-unit

source: $(PATCHED_SRC)/design.json

# Each patch must apply exactly, with no offset or fuzz.
$(SOURCE)/source.key: $(SOURCE_PATCHES) $(SOURCE_FILES) FORCE
	$(call stage_key,)

$(PATCHED_SRC)/design.json: $(SOURCE)/source.key
	rm -rf $(PATCHED_SRC)
	mkdir -p $(PATCHED_SRC)
	cp -r rtl tb tests designs design.json $(PATCHED_SRC)/
	@rm -f $(SOURCE)/patch.log
	@for patch in $(SOURCE_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 -d $(PATCHED_SRC) -i $(abspath .)/$$patch > $(SOURCE)/patch_part.log || \
	    { cat $(SOURCE)/patch_part.log; echo "source: $$patch did not apply"; exit 1; }; \
	  if grep -E 'offset|fuzz|FAILED|reject' $(SOURCE)/patch_part.log; then echo "source: $$patch did not apply exactly"; exit 1; fi; \
	  printf 'source: %s applied to %s files\n' $$patch $$(grep -c '^patching file' $(SOURCE)/patch_part.log); \
	  cat $(SOURCE)/patch_part.log >> $(SOURCE)/patch.log; \
	done
	@rm -f $(SOURCE)/patch_part.log

# Function checks of the sign-off command on the patched copy, with the lock
source-design: source
	signoff run signoff/simd_array.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

# The unit tests of the units that the patches change, and the latency
# bench, on the patched copy; the partition's units run from the checkout,
# whose tests need its tools/ folder.
PATCHED_UNIT_TESTS := issue io ctrl

source-unit: source
	@for test in $(PATCHED_UNIT_TESTS); do echo "unit test $$test (patched copy)"; \
	  bash $(PATCHED_SRC)/tests/unit/$$test/run.sh || exit 1; done
	@for test in $(filter-out $(PATCHED_UNIT_TESTS),$(UNIT_TESTS)); do echo "unit test $$test"; \
	  bash tests/unit/$$test/run.sh || exit 1; done
	bash $(PATCHED_SRC)/tb/scripts/latency.sh
