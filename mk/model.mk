# Murphi models of the slot lifecycle and the slice pipeline.
# Needs the Debian package rumur, which this file does not install.

MODEL_SOURCE := model/murphi
MODEL_BUILD  := build/model
MODEL_LIMIT  := 300
MODEL_RUMUR  := rumur --threads 4 --pack-state off --set-capacity 536870912
MODEL_CC     := cc -O2 -mcx16

.PHONY: model
model: $(MODEL_BUILD)/lifecycle.pass $(MODEL_BUILD)/slice_pipeline.pass $(MODEL_BUILD)/lifecycle_early.fail

# lifecycle with the distributor releasing a group that still has writes
# to come, which must end in the ownership counterexample
$(MODEL_BUILD)/lifecycle_early.m: $(MODEL_SOURCE)/lifecycle.m
	mkdir -p $(@D)
	sed 's/^\( *EARLY_RELEASE *:\) false;/\1 true;/' $< > $@
	grep -q 'EARLY_RELEASE *: true;' $@

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m mk/model.mk
	mkdir -p $(@D)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/lifecycle_early.c: $(MODEL_BUILD)/lifecycle_early.m mk/model.mk
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A checker that runs past the limit is killed, and that fails too.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -A 2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1
	touch $@

$(MODEL_BUILD)/lifecycle_early.fail: $(MODEL_BUILD)/lifecycle_early.bin
	rm -f $@
	! timeout $(MODEL_LIMIT) ./$< > $(MODEL_BUILD)/lifecycle_early.log 2>&1
	grep -q "write of an old owner accepted into the next owner's group" $(MODEL_BUILD)/lifecycle_early.log
	touch $@
