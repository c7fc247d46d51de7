.PHONY: check-model check-model-bad

# timing model against the routed block, port by port
# the check reads the views as they stand and builds nothing, so a missing model or SPEF fails it
MODEL_FOLDER ?= $(HANDOFF)
MODEL_LIBERTY ?= $(MODEL_FOLDER)/ibc_search_{mode}_{corner}.lib
# the slow and typical models carry the frame-store bus's late allowance and the fast one its early one
MODEL_PARASITICS ?= slow=$(OUT)/coupling/model_slow.spef typical=$(OUT)/coupling/model_slow.spef \
  fast=$(OUT)/coupling/model_fast.spef
MODEL_CORNERS ?= $(HANDOFF_CORNERS)
MODEL_MODES ?= $(HANDOFF_MODES)
# the model may read at most 3 ps more slack than the block, the rounding and interpolation of its
# tables. it may read up to 20 ps less: the layout tool's timer, which writes it, reads the heavily loaded
# input nets (reg_wdata, reg_addr, east_ready) slower than sign-off's timer on the same parasitics, by up
# to 13.6 ps in release 2.0 and 16.2 ps (reg_wdata[16], hold at SS) in release 3.0, and a model that is
# slower than the block hides no miss at the top
MODEL_TOLERANCE ?= 3
MODEL_PESSIMISM ?= 20
MODEL_REPORTS ?= $(OUT)/reports/model
MODEL_THREADS ?= 4

check-model:
	$(PYTHON_EXE) scripts/check_model.py --results $(OUT) --liberty '$(MODEL_LIBERTY)' \
	  --parasitics $(MODEL_PARASITICS) --corners '$(MODEL_CORNERS)' --modes '$(MODEL_MODES)' \
	  --tolerance $(MODEL_TOLERANCE) --pessimism $(MODEL_PESSIMISM) --threads $(MODEL_THREADS) --out $(MODEL_REPORTS)

# the check must fail on a copy of the slow model with one arc 50 ps late and one output's arc gone
check-model-bad:
	MODEL_SOURCE=$(MODEL_FOLDER)/ibc_search_func_slow.lib MODEL_SOURCE_PARASITICS=$(OUT)/coupling/model_slow.spef \
	  MODEL_TOLERANCE=$(MODEL_TOLERANCE) MODEL_PESSIMISM=$(MODEL_PESSIMISM) MODEL_THREADS=$(MODEL_THREADS) scripts/check_model_bad.sh
