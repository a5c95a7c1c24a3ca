MODEL_BUILD ?= $(or $(BUILD),build)/formal
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODELS := sqe_messages sqe_pipeline

.PHONY: model

# rumur comes from the Debian package of that name
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

$(MODEL_BUILD)/%.c: formal/%.m
	@command -v rumur > /dev/null || { echo "rumur not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the log is kept only when the model passed within its time
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_SECONDS) $< > $@.run; status=$$?; tail -n 6 $@.run; if [ $$status -eq 0 ]; then mv $@.run $@; else echo "$*: failed ($$status)"; exit 1; fi
