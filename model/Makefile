# ==============================================================================
# Makefile  Reference model self-test and Murphi protocol models
# ==============================================================================

BUILD   := ../build/model/murphi
THREADS := 4
LIMIT_S := 300
CC      := cc
CFLAGS  := -std=c11 -O2 -mcx16
PYTHON  := python3

MODELS  := lane_frames lane_cycles

.PHONY: all selftest golden murphi variants rumur $(MODELS)

all: selftest murphi

# ==============================================================================
# Python model
# ==============================================================================

selftest:
	$(PYTHON) drtx_model.py --self-test

golden:
	$(PYTHON) gen_golden.py

# ==============================================================================
# Murphi models
# ==============================================================================

rumur:
	command -v rumur >/dev/null || apt-get install -y rumur

$(BUILD):
	mkdir -p $@

murphi: $(MODELS) variants

$(MODELS): %: %.m rumur | $(BUILD)
	rumur --threads $(THREADS) --output $(BUILD)/$@.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(LIMIT_S) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -60 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	@echo "$@: $$(grep -E '^[[:space:]]*[0-9]+ states, ' $(BUILD)/$@.log | sed 's/^[[:space:]]*//')"

# ==============================================================================
# Variants that must fail
# ==============================================================================

# Each variant flips one constant and must stop on the named property.
# They run on one thread so that the counterexample is a shortest one.
define variant
variants: $(1)-$(2)
.PHONY: $(1)-$(2)
$(1)-$(2): $(1).m rumur | $(BUILD)
	sed 's/^\(  $(2) *: *\)[a-z]*;/\1$(3);/' $$< > $(BUILD)/$$@.m
	grep -q '^  $(2) *: *$(3);' $(BUILD)/$$@.m
	rumur --threads 1 --output $(BUILD)/$$@.c $(BUILD)/$$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$$@ $(BUILD)/$$@.c -lpthread
	! timeout $(LIMIT_S) $(BUILD)/$$@ > $(BUILD)/$$@.log 2>&1
	grep -q '$(4)' $(BUILD)/$$@.log
	@echo "$$@: fails as expected on '$(4)'"
endef

$(eval $(call variant,lane_frames,DIRECT_POINTER,true,counts more words than the buffer holds))
$(eval $(call variant,lane_frames,ROOM_FROM_POINTER,true,overwrites an uncommitted word))
$(eval $(call variant,lane_frames,HELD_STATE_CROSSES,true,can always be sent. violated))
$(eval $(call variant,lane_cycles,COMMIT_CYCLE_STALL,false,frame starts without a whole group))
