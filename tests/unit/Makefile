# Unit benches
UNITS = lanes control carrier_pipe carrier_select counters

.PHONY: all $(UNITS)

all: $(UNITS)

$(UNITS):
	$(MAKE) -C $@
