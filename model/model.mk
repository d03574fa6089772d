# Reference and exchange models

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 3
MODEL_TIME_LIMIT ?= 300
MODEL_ONLY ?=

.PHONY: model model-throughput model-cases

model:
	python3 model/test_fft_model.py
	python3 model/run_models.py --build $(MODEL_BUILD) --threads $(MODEL_THREADS) --limit $(MODEL_TIME_LIMIT) --only '$(MODEL_ONLY)'

THROUGHPUT_FLAGS ?=

model-throughput:
	python3 model/throughput.py $(THROUGHPUT_FLAGS)

model-cases:
	python3 model/make_cases.py
