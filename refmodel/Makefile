CXX ?= g++
CC ?= gcc
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -pedantic
CFLAGS ?= -std=c11 -O2 -Wall -Wextra -pedantic
BUILD := $(abspath $(CURDIR)/../build/refmodel)
CASES := $(abspath $(CURDIR)/../tests/cases/refmodel)
DPI := $(BUILD)/dpi

.PHONY: lib cli test dpi clean

lib: $(BUILD)/librefmodel.a

cli: $(BUILD)/refmodel_cli

$(BUILD):
	mkdir -p $@

$(BUILD)/refmodel.o: refmodel.cpp refmodel.h | $(BUILD)
	$(CXX) $(CXXFLAGS) -fPIC -c $< -o $@

$(BUILD)/librefmodel.a: $(BUILD)/refmodel.o
	ar rcs $@ $^

$(BUILD)/refmodel_cli: refmodel_cli.cpp refmodel.h $(BUILD)/librefmodel.a
	$(CXX) $(CXXFLAGS) $< $(BUILD)/librefmodel.a -o $@

$(BUILD)/api_test: tests/api_test.c refmodel.h $(BUILD)/librefmodel.a
	$(CC) $(CFLAGS) -I. -c $< -o $(BUILD)/api_test.o
	$(CXX) $(BUILD)/api_test.o $(BUILD)/librefmodel.a -o $@

$(BUILD)/shape_consistency: tests/shape_consistency.cpp refmodel.h $(BUILD)/librefmodel.a
	$(CXX) $(CXXFLAGS) -I. $< $(BUILD)/librefmodel.a -o $@

# a failed dpi build leaves no result file, which run_tests.sh counts as a failure
test: $(BUILD)/refmodel_cli $(BUILD)/api_test $(BUILD)/shape_consistency
	@rm -f $(DPI)/result.txt $(DPI)/dpi_smoke
	@-$(MAKE) --no-print-directory dpi > $(BUILD)/dpi.log 2>&1
	sh tests/run_tests.sh $(BUILD) $(CASES)

dpi: $(BUILD)/librefmodel.a
	verilator --binary -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -I$(CURDIR) --Mdir $(DPI) \
	  --top-module dpi_smoke tests/dpi_smoke.sv $(BUILD)/librefmodel.a -o dpi_smoke
	$(CXX) -std=c++17 -fsyntax-only -I$(DPI) -I$(CURDIR) -I$$(verilator --getenv VERILATOR_ROOT)/include \
	  -I$$(verilator --getenv VERILATOR_ROOT)/include/vltstd tests/dpi_prototypes.cpp
	$(DPI)/dpi_smoke | tee $(DPI)/result.txt
	grep -q "dpi smoke passed" $(DPI)/result.txt

clean:
	rm -rf $(BUILD)
