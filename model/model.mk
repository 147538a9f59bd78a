# MURPHI MODELS
# A run is NAME:FILE:CONST=VALUE,... and must end with no error inside MODEL_TIMEOUT seconds.
# A run in MODEL_MUST_FAIL must end with an error. A time-out, a crash or a missing result line fails either kind.

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_CPUS := 0,1
MODEL_TIMEOUT := 300

MODEL_RUNS := \
  protocol_wait_die:lock_protocol.m:POLICY_SET=1 \
  protocol_wound_wait:lock_protocol.m:POLICY_SET=2,KEY2_SHARED=false \
  pipeline_wait_die:bank_pipeline.m:POLICY_SET=1 \
  pipeline_wound_wait:bank_pipeline.m:POLICY_SET=2 \
  pipeline_one_way:bank_pipeline.m:POLICY_SET=1,WAYS=1

# Mutants, the counterexamples that changed a rule, and a witness that a stream to one bucket issues every cycle,
# kept so that each is seen to fail.
MODEL_MUST_FAIL := \
  protocol_walk_obeys_drain:lock_protocol.m:POLICY_SET=1,MUTATION=1 \
  protocol_stale_wound_notice:lock_protocol.m:POLICY_SET=2,KEY2_SHARED=false,STRICT_NOTICE=true \
  pipeline_no_line_wait:bank_pipeline.m:POLICY_SET=1,MUTATION=1 \
  pipeline_merge_without_write_register:bank_pipeline.m:POLICY_SET=1,MUTATION=2 \
  pipeline_no_retained_forward:bank_pipeline.m:POLICY_SET=1,MUTATION=3 \
  pipeline_no_freed_way:bank_pipeline.m:POLICY_SET=1,WAYS=1,FREED_WAY_FIX=false \
  pipeline_stream_every_cycle:bank_pipeline.m:POLICY_SET=1,STREAM_WITNESS=true

.PHONY: model model-tool

model-tool:
	@command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; } >/dev/null 2>&1 || true
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed and could not be installed (apt package rumur)"; exit 1; }

model: model-tool
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/summary.txt
	@for entry in $(addsuffix :pass,$(MODEL_RUNS)) $(addsuffix :fail,$(MODEL_MUST_FAIL)); do \
	  name=$$(echo $$entry | cut -d: -f1); file=$$(echo $$entry | cut -d: -f2); \
	  consts=$$(echo $$entry | cut -d: -f3); expect=$$(echo $$entry | cut -d: -f4); \
	  variant=$(MODEL_BUILD)/$$name; \
	  cp $(MODEL_DIR)/$$file $$variant.m || exit 1; \
	  for pair in $$(echo $$consts | tr , ' '); do \
	    key=$${pair%%=*}; value=$${pair#*=}; \
	    sed -i -E "s/^  $$key: [^;]+;/  $$key: $$value;/" $$variant.m; \
	    grep -q "^  $$key: $$value;" $$variant.m || { echo "model: $$name has no constant $$key"; exit 1; }; \
	  done; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $$variant.c $$variant.m || exit 1; \
	  cc -O2 -mcx16 -o $$variant $$variant.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) taskset -c $(MODEL_CPUS) $$variant > $$variant.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $$variant.log | awk '{print $$1}'); \
	  if [ $$status -eq 124 ] || [ -z "$$states" ]; then result=broken; \
	  elif [ $$status -eq 0 ] && grep -q 'No error found' $$variant.log; then result=pass; \
	  elif grep -q 'error(s) found' $$variant.log; then result=fail; \
	  else result=broken; fi; \
	  reason=$$(grep -m1 -A2 'error trace for the error' $$variant.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  echo "$$name expected $$expect got $$result states $${states:-none} seconds $$seconds $$reason" | tee -a $(MODEL_BUILD)/summary.txt; \
	  [ "$$result" = "$$expect" ] || { echo "model: $$name did not $$expect (see $$variant.log)"; exit 1; }; \
	done
