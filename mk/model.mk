# Murphi models of the tile-slot protocol and the partition pipeline

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# One run per line: name, model, constant overrides.  A run is a copy of the
# model with those constants rewritten, because rumur takes no definitions on
# its command line.
MODEL_RUNS := \
  tile:tile_slot:QUEUE_DEPTH=1,COMMITS=false,ORDER_WATCH=false \
  commit:tile_slot:PARTS=1,QUEUE_DEPTH=1,ORDER_WATCH=false \
  order:tile_slot:PARTS=1,COMMITS=false \
  pipeline:part_pipeline:

# Known-bad variants, each with the words of the error that must stop it.
MODEL_FAULTS := \
  tile_fault2:tile_slot:QUEUE_DEPTH=1,COMMITS=false,ORDER_WATCH=false,FAULT=2:TME_dropped \
  tile_fault4:tile_slot:QUEUE_DEPTH=1,COMMITS=false,ORDER_WATCH=false,FAULT=4:another_tile \
  tile_fault5:tile_slot:QUEUE_DEPTH=1,COMMITS=false,ORDER_WATCH=false,FAULT=5:deadlock \
  tile_fault6:tile_slot:QUEUE_DEPTH=1,COMMITS=false,ORDER_WATCH=false,FAULT=6:another_tile \
  tile_fault8:tile_slot:QUEUE_DEPTH=1,COMMITS=false,ORDER_WATCH=false,FAULT=8:another_tile \
  commit_fault1:tile_slot:PARTS=1,QUEUE_DEPTH=1,ORDER_WATCH=false,FAULT=1:deadlock \
  commit_fault4:tile_slot:PARTS=1,QUEUE_DEPTH=1,ORDER_WATCH=false,FAULT=4:another_draw \
  commit_fault7:tile_slot:PARTS=1,QUEUE_DEPTH=1,ORDER_WATCH=false,FAULT=7:refused \
  order_fault3:tile_slot:PARTS=1,COMMITS=false,FAULT=3:out_of_order \
  pipeline_fault1:part_pipeline:FAULT=1:collision \
  pipeline_fault2:part_pipeline:FAULT=2:stale_read \
  pipeline_fault3:part_pipeline:FAULT=3:stale_read \
  pipeline_fault4:part_pipeline:FAULT=4:late_issue \
  pipeline_fault5:part_pipeline:FAULT=5:stale_read

.PHONY: model model-faults model-tools

model-tools:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

# Writes $(MODEL_OUT)/NAME.m from MODEL and the overrides, builds and runs it.
# Every override must match exactly one constant line.
define model_build
	mkdir -p $(MODEL_OUT)
	cp $(MODEL_SRC)/$(2).m $(MODEL_OUT)/$(1).m
	for setting in $(subst $(comma), ,$(3)); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  test "$$(grep -c "^  $$name: .*;" $(MODEL_OUT)/$(1).m)" = 1 || { echo "$(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_OUT)/$(1).m; \
	done
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --counterexample-trace full \
	  $(MODEL_OUT)/$(1).m --output $(MODEL_OUT)/$(1).c
	cc $(MODEL_CFLAGS) $(MODEL_OUT)/$(1).c -o $(MODEL_OUT)/$(1) -lpthread
endef

comma := ,

model: model-tools
	set -e; for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; settings=$${rest#*:}; \
	  $(MAKE) --no-print-directory $(MODEL_OUT)/run-$$name MODEL_NAME=$$name MODEL_MODEL=$$source MODEL_SETTINGS=$$settings; \
	done
	@echo "model: every run passed"

model-faults: model-tools
	set -e; for run in $(MODEL_FAULTS); do \
	  name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; rest=$${rest#*:}; \
	  settings=$${rest%%:*}; expect=$${rest#*:}; \
	  $(MAKE) --no-print-directory $(MODEL_OUT)/fault-$$name MODEL_NAME=$$name MODEL_MODEL=$$source \
	    MODEL_SETTINGS=$$settings MODEL_EXPECT="$$(echo $$expect | tr _ ' ')"; \
	done
	@echo "model-faults: every variant failed as expected"

.PHONY: $(MODEL_OUT)/run-$(MODEL_NAME) $(MODEL_OUT)/fault-$(MODEL_NAME)

$(MODEL_OUT)/run-$(MODEL_NAME):
	$(call model_build,$(MODEL_NAME),$(MODEL_MODEL),$(MODEL_SETTINGS))
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(MODEL_NAME) > $(MODEL_OUT)/$(MODEL_NAME).log 2>&1; status=$$?; \
	echo "$(MODEL_NAME): exit $$status, $$(( $$(date +%s) - start )) s, $$(grep -E '^\s*[0-9]+ states, ' $(MODEL_OUT)/$(MODEL_NAME).log | tr -s ' \t' ' ')"; \
	test $$status = 0 && grep -q "No error found" $(MODEL_OUT)/$(MODEL_NAME).log

$(MODEL_OUT)/fault-$(MODEL_NAME):
	$(call model_build,$(MODEL_NAME),$(MODEL_MODEL),$(MODEL_SETTINGS))
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(MODEL_NAME) > $(MODEL_OUT)/$(MODEL_NAME).log 2>&1; status=$$?; \
	echo "$(MODEL_NAME): exit $$status, $$(grep -A2 'error trace for' $(MODEL_OUT)/$(MODEL_NAME).log | tail -1 | sed 's/^\s*//')"; \
	test $$status = 1 && grep -A2 "error trace for" $(MODEL_OUT)/$(MODEL_NAME).log | grep -qi "$(MODEL_EXPECT)"
