# Unit benches
UNITS = lanes control carrier_pipe carrier_select

.PHONY: all $(UNITS)

all: $(UNITS)

$(UNITS):
	$(MAKE) -C $@
