# Unit tests of the reference model: `make model-test`, and `make model-test-self-check`
# for the run with one planted miss
MODEL_TEST_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_TEST_BUILD ?= $(or $(BUILD),build)/model_tests
MODEL_TEST_MODEL := $(MODEL_TEST_BUILD)/model
MODEL_TEST_BINARY := $(MODEL_TEST_BUILD)/model_tests
MODEL_TEST_SOURCE_DIR := $(MODEL_TEST_DIR)/../../model

.PHONY: model-test model-test-self-check model-test-model

# The model's own fragment builds the library and driver into our build folder, so a
# top-level Makefile that also includes model/model.mk keeps its objects apart
model-test-model:
	$(MAKE) --no-print-directory -f $(MODEL_TEST_SOURCE_DIR)/model.mk MODEL_BUILD=$(abspath $(MODEL_TEST_MODEL)) \
	  model-lib model-driver model-adapter

$(MODEL_TEST_BINARY): $(MODEL_TEST_DIR)/model_tests.cpp model-test-model
	g++ -std=c++17 -O2 -Wall -Wextra -I$(MODEL_TEST_SOURCE_DIR) -I$(MODEL_TEST_SOURCE_DIR)/../tb $< \
	  $(MODEL_TEST_MODEL)/tb_adapter.o $(MODEL_TEST_MODEL)/libtbcmodel.a -o $@

model-test: $(MODEL_TEST_BINARY)
	$(MODEL_TEST_BINARY) --driver $(MODEL_TEST_MODEL)/model_driver --work $(MODEL_TEST_BUILD)

model-test-self-check: $(MODEL_TEST_BINARY)
	$(MODEL_TEST_BINARY) --driver $(MODEL_TEST_MODEL)/model_driver --work $(MODEL_TEST_BUILD) --self-check
