# ==============================================================================
# window.mk    hard window margins and pass coverage on the model
# ==============================================================================

.PHONY: hard-window hard-window-fault hard-window-r11 hard-window-r11-fault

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

hard-window-r11:
	mkdir -p $(WINDOW_DIR)
	python3 scripts/hard_window.py --schedule 1.1 \
	    --report $(WINDOW_DIR)/hard_window_r11.txt

# Two wrong release 1.1 schedules that the check must reject: condition 6
# loosened by one block, which lets a late pass flip bits already read for
# output, and a late pass of n-80, which reads its slot while crossing
# codewords are still in flight.
hard-window-r11-fault:
	mkdir -p $(WINDOW_DIR)
	rm -f $(WINDOW_DIR)/r11_fault_*.txt
	! python3 scripts/hard_window.py --schedule 1.1 --flip-age 7 \
	    --report $(WINDOW_DIR)/r11_fault_age_7.txt > /dev/null
	grep -E '^flip block age at apply +late .* FAIL' $(WINDOW_DIR)/r11_fault_age_7.txt
	grep -E '^apply to output read of its bits +late .* FAIL' $(WINDOW_DIR)/r11_fault_age_7.txt
	grep '^hard-window: FAIL' $(WINDOW_DIR)/r11_fault_age_7.txt
	! python3 scripts/hard_window.py --schedule 1.1 --late 80 \
	    --report $(WINDOW_DIR)/r11_fault_late_80.txt > /dev/null
	grep -E '^crossing handover to visit read +late .* FAIL' $(WINDOW_DIR)/r11_fault_late_80.txt
	grep '^hard-window: FAIL' $(WINDOW_DIR)/r11_fault_late_80.txt
