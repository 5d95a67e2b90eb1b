# Reference model and protocol models
#
# Run from the repository root. The Murphi models run outside CI (about 5 minutes on 4 threads).

MODEL_RUN := model/run_model.sh

.PHONY: model model-bad-inputs model-test vectors

# check both Murphi models
model:
	$(MODEL_RUN) order model/order.m
	$(MODEL_RUN) ctrcache model/ctrcache.m
	$(MODEL_RUN) ctrcache_sets model/ctrcache.m LAYOUT=2 SETS=2 WORDS=1 MSHRS=2 ERRORS=0 VERSION_MAX=1

# show each model failing on a bad input
model-bad-inputs:
	$(MODEL_RUN) --expect-fail order_tie model/order.m FIX_TIE=false
	$(MODEL_RUN) --expect-fail order_completion_race model/order.m FIX_COMPLETION_RACE=false
	$(MODEL_RUN) --expect-fail order_commit_wait model/order.m FIX_COMMIT_WAIT=false
	$(MODEL_RUN) --expect-fail ctrcache_no_set_lock model/ctrcache.m SET_LOCK=false ERRORS=0

# check the reference model
model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_esf_model.py

# regenerate the testbench vectors
vectors:
	python3 model/gen_vectors.py
