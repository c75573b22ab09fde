# Stages depend on content stamps of their committed inputs, not on the files' dates, so a checkout or
# a touch redoes nothing. $(call content,NAME,FILES) gives a stamp that is rewritten only when the
# hash of FILES changes. Products of earlier stages are still compared by date. A missing input leaves
# a prerequisite that no rule makes, so make stops.
STAMP_DIR ?= build/stamps

content = $(shell mkdir -p $(STAMP_DIR) && sha256sum $(sort $(2)) > $(STAMP_DIR)/$(1).new 2>/dev/null && \
  { cmp -s $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sha && rm $(STAMP_DIR)/$(1).new || \
    mv $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sha; } && echo $(STAMP_DIR)/$(1).sha || \
  echo $(STAMP_DIR)/$(1).missing-input)
