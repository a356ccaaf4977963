BUILD ?= build
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -pthread -Wall -Wextra
SOURCES := $(wildcard src/*.cpp)
OBJECTS := $(patsubst src/%.cpp,$(BUILD)/obj/%.o,$(SOURCES))

$(BUILD)/atpg: $(OBJECTS)
	$(CXX) $(CXXFLAGS) -o $@ $^

$(BUILD)/obj/%.o: src/%.cpp $(wildcard src/*.hpp)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c -o $@ $<

.PHONY: clean
clean:
	rm -rf $(BUILD)/obj $(BUILD)/atpg
