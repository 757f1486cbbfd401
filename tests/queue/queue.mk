# ==============================================================================
# queue.mk                      Raw-beat queue occupancy against the model
# ==============================================================================

ifndef GATE_SIMULATE
include tools/tools.mk
endif

PYTHON ?= python3

.PHONY: queue-check queue-check-refuses queue-gates

QUEUE_OUT   ?= build/queue
QUEUE_CHECK  = $(PYTHON) tests/queue/queue_check.py --simulate "$(GATE_SIMULATE)"

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

# Each grade's limits case on its own RTL, then the four- and six-lane cases on
# the derivative's RTL at their lane counts, against the model's early cold load.
queue-check: lanes8-rtl
	$(QUEUE_CHECK) --design designs/lanes4.json --case limits_lanes4 --out $(QUEUE_OUT)/lanes4
	$(QUEUE_CHECK) --design designs/lanes6.json --case limits_lanes6 --out $(QUEUE_OUT)/lanes6
	$(QUEUE_CHECK) --design designs/lanes8.json --case limits_lanes8 --out $(QUEUE_OUT)/lanes8
	$(QUEUE_CHECK) --design designs/lanes8.json --lanes 4 --case limits_lanes4 --cold-load early \
	    --out $(QUEUE_OUT)/lanes8_at_4
	$(QUEUE_CHECK) --design designs/lanes8.json --lanes 6 --case limits_lanes6 --cold-load early \
	    --out $(QUEUE_OUT)/lanes8_at_6

# Bad input
# The RTL of four and six lanes, whose cold load is not the derivative's,
# against the model's early cold load must fail on the occupancy.
QUEUE_REFUSAL := FAIL occupancy of section idle differs

queue-check-refuses:
	@mkdir -p $(QUEUE_OUT)
	@$(QUEUE_CHECK) --design designs/lanes6.json --case limits_lanes6 --cold-load early \
	    --out $(QUEUE_OUT)/refusal > $(QUEUE_OUT)/refusal.log 2>&1; status=$$?; \
	    tail -3 $(QUEUE_OUT)/refusal.log; \
	    if [ $$status -ne 0 ] && grep -q '$(QUEUE_REFUSAL)' $(QUEUE_OUT)/refusal.log; \
	    then echo "queue-check-refuses: refused as expected"; \
	    else echo "queue-check-refuses: NOT refused as expected (exit $$status)"; exit 1; fi

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The final netlists of the four- and six-lane layouts
queue-gates:
	$(QUEUE_CHECK) --netlist build/lanes4/flow/ganga_eq.v --case limits_lanes4 --out $(QUEUE_OUT)/gates_lanes4
	$(QUEUE_CHECK) --netlist build/lanes6/flow/ganga_eq.v --case limits_lanes6 --out $(QUEUE_OUT)/gates_lanes6
