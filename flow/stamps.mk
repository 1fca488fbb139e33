STAMP_DIR ?= build/stamps

# content stamps
# Each stamp holds the checksums of a stage's committed inputs and is
# rewritten only when they change, so a stage follows its inputs' content.
# A fresh checkout beside a restored build/ then redoes nothing, whatever the
# files' dates and wherever it lies: paths inside the checkout are written
# relative to it. A missing input fails the stamp.
$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(STAMP_FILES)) > $@.new && sed -i 's| $(CURDIR)/| |' $@.new; } || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

.PHONY: FORCE
FORCE:
