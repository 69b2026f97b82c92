# PLACED DESIGN CHECK
# The placed database must have every endpoint constrained, every supply pin
# on its net, a connected grid and legal macros, and the constraints of every
# mode must name only objects that exist. The timer only warns on a name that
# matches nothing, so the log is searched for that warning.
check-placed: $(LAYOUT_DIR)/place.odb
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) STAGE=place $(LAYPNR) flow/check_placed.tcl > $(LAYOUT_DIR)/logs/check_placed.log 2>&1 \
		|| { grep -e FAIL -e Error $(LAYOUT_DIR)/logs/check_placed.log | tail -n 20; exit 1; }
	@if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(LAYOUT_DIR)/logs/check_placed.log; then \
		echo "check-placed: the constraints name objects that do not exist"; exit 1; fi
	@grep -e 'placed design check' $(LAYOUT_DIR)/logs/check_placed.log

.PHONY: check-placed
