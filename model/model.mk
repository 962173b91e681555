# Make fragment for the reference model. Include it from the top-level Makefile or run
# `make -C model`. MODEL_DIR is this folder, MODEL_BUILD the output folder.
# MODEL_DIR is expanded at once, because MAKEFILE_LIST grows with every later include
ifndef MODEL_DIR
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
endif
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Wno-pedantic
MODEL_TB_DIR ?= $(MODEL_DIR)/../tb

MODEL_SOURCES := common.cpp channel.cpp channel_mem.cpp channel_out.cpp model.cpp genlock.cpp camera_synth.cpp scenario.cpp
MODEL_OBJECTS := $(addprefix $(MODEL_BUILD)/,$(MODEL_SOURCES:.cpp=.o))
MODEL_LIBRARY := $(MODEL_BUILD)/libtbcmodel.a
MODEL_DRIVER := $(MODEL_BUILD)/model_driver
# The testbench links the adapter object and the library: the adapter's factory is only
# referenced weakly, so it is not taken out of an archive
MODEL_TB_ADAPTER := $(MODEL_BUILD)/tb_adapter.o
MODEL_TB_LINK := $(MODEL_TB_ADAPTER) $(MODEL_LIBRARY)
MODEL_CASES := $(sort $(wildcard $(MODEL_DIR)/../tests/cases/model/*.scn))

.PHONY: model-all model-adapter model-lib model-driver model-examples model-clean

model-all: model-lib model-driver model-adapter

model-adapter: $(MODEL_TB_ADAPTER)

model-lib: $(MODEL_LIBRARY)
model-driver: $(MODEL_DRIVER)

$(MODEL_BUILD)/%.o: $(MODEL_DIR)/%.cpp $(wildcard $(MODEL_DIR)/*.h) $(MODEL_TB_DIR)/model_interface.h
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -I$(MODEL_DIR) -I$(MODEL_TB_DIR) -c $< -o $@

$(MODEL_LIBRARY): $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_DRIVER): $(MODEL_BUILD)/driver.o $(MODEL_LIBRARY)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -o $@ $^

# Runs every scenario in tests/cases/model. A scenario must run to its end (the summary line of
# a channel scenario or the final line of a genlock one); a file named bad_*.scn must be
# rejected with exit status 2.
model-examples: $(MODEL_DRIVER)
	@status=0; for scenario in $(MODEL_CASES); do \
	  name=$$(basename $${scenario%.scn}); out=$(MODEL_BUILD)/$$name.out; \
	  $(MODEL_DRIVER) $$scenario > $$out 2>&1; code=$$?; \
	  case $$name in \
	    bad_*) if [ $$code -eq 2 ]; then echo "pass $$name (rejected)"; \
	           else echo "FAIL $$name (exit $$code, not rejected)"; status=1; fi ;; \
	    *) if [ $$code -lt 2 ] && grep -q -E '^(edge-dependent cases:|final:)' $$out; then \
	         echo "pass $$name (exit $$code)"; \
	       else echo "FAIL $$name (exit $$code, incomplete output in $$out)"; status=1; fi ;; \
	  esac; \
	done; exit $$status

model-clean:
	rm -rf $(MODEL_BUILD)/*.o $(MODEL_LIBRARY) $(MODEL_DRIVER)
