BUILD := ../build/model
CASES := ../tests/cases

CC := gcc
CFLAGS := -O2 -std=c99 -Wall -Wextra
LDLIBS := -lm

TOOLS := $(BUILD)/sfu_gen_table $(BUILD)/sfu_gen_cases $(BUILD)/sfu_trace $(BUILD)/sfu_accuracy
WARP_SETS := ipa sfu mixed special masks reserved update normalize
CASE_FILES := table.hex table_alt.hex $(foreach set,$(WARP_SETS),warps_$(set).hex)

.PHONY: all cases check-cases accuracy clean

all: $(TOOLS)

$(BUILD):
	mkdir -p $@

$(BUILD)/sfu_%: %.c sfu_model.c sfu_model.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ $< sfu_model.c $(LDLIBS)

cases: all
	$(BUILD)/sfu_gen_table $(CASES)
	$(BUILD)/sfu_gen_cases $(CASES)

# a file in tests/cases that the generators do not write also fails the check
check-cases: all
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	$(BUILD)/sfu_gen_table $(BUILD)/cases
	$(BUILD)/sfu_gen_cases $(BUILD)/cases
	@status=0; \
	for file in $(CASE_FILES); do \
		cmp $(CASES)/$$file $(BUILD)/cases/$$file || status=1; \
	done; \
	for path in $(CASES)/*.hex; do \
		test -f $(BUILD)/cases/$$(basename $$path) || { echo "$$path is not generated"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "tests/cases matches the generators"; fi; \
	exit $$status

accuracy: $(BUILD)/sfu_accuracy
	$(BUILD)/sfu_accuracy --table $(CASES)/table.hex

clean:
	rm -rf $(BUILD)
