# ==============================================================================
# window.mk    hard window margins and pass coverage on the model
# ==============================================================================

.PHONY: hard-window hard-window-fault

WINDOW_DIR = build/window

hard-window:
	mkdir -p $(WINDOW_DIR)
	python3 scripts/hard_window.py --report $(WINDOW_DIR)/hard_window.txt

# Three wrong visit schedules that the check must reject: a second pass late
# enough to flip bits already read for output, a first pass that reads its
# slot in the rebuild cycle, and a second pass that leaves tile columns 6
# and 7 out of reach.
hard-window-fault:
	mkdir -p $(WINDOW_DIR)
	rm -f $(WINDOW_DIR)/fault_*.txt
	! python3 scripts/hard_window.py --second-pass 36 \
	    --report $(WINDOW_DIR)/fault_second_36.txt > /dev/null
	grep -E '^apply to output read of its bits +second .* FAIL' $(WINDOW_DIR)/fault_second_36.txt
	grep '^hard-window: FAIL' $(WINDOW_DIR)/fault_second_36.txt
	! python3 scripts/hard_window.py --first-pass 7 \
	    --report $(WINDOW_DIR)/fault_first_7.txt > /dev/null
	grep -E '^rebuild to visit read +first .* FAIL' $(WINDOW_DIR)/fault_first_7.txt
	grep '^hard-window: FAIL' $(WINDOW_DIR)/fault_first_7.txt
	! python3 scripts/hard_window.py --second-pass 48 \
	    --report $(WINDOW_DIR)/fault_second_48.txt > /dev/null
	grep -E '^second +[67] .*FAIL, no visit can flip here' $(WINDOW_DIR)/fault_second_48.txt
	grep '^hard-window: FAIL' $(WINDOW_DIR)/fault_second_48.txt
