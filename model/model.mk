MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_CHECK := MODEL_BUILD=$(MODEL_BUILD) $(MODEL_DIR)/check.sh

.PHONY: model

# every broken variant must fail on the property named beside it
model:
	$(MODEL_CHECK) sf_messages 0 pass
	$(MODEL_CHECK) sf_messages 0 pass CORE_COUNT=3 PAGE_COUNT=1 LINE_COUNT=2
	$(MODEL_CHECK) sf_messages 1 "no request passes a flush"
	$(MODEL_CHECK) sf_messages 2 "no flush passes an earlier request"
	$(MODEL_CHECK) sf_messages 3 "deadlock"
	$(MODEL_CHECK) sf_messages 4 "single writer"
	$(MODEL_CHECK) sf_messages 5 "single writer"
	$(MODEL_CHECK) sf_messages 6 "single writer"
	$(MODEL_CHECK) sf_messages 7 "single writer"
	$(MODEL_CHECK) sf_messages 8 "no stale read"
	$(MODEL_CHECK) sf_pipeline 0 pass
	$(MODEL_CHECK) sf_pipeline 1 "each lookup reads the latest"
	$(MODEL_CHECK) sf_pipeline 2 "no tag RAM port conflict"
	$(MODEL_CHECK) sf_pipeline 3 "no request passes a flush"
	$(MODEL_CHECK) sf_pipeline 4 "no flush passes an earlier request"
	$(MODEL_CHECK) sf_pipeline 5 "can drain"
	$(MODEL_CHECK) sf_pipeline 6 pass
