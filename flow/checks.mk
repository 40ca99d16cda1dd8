.PHONY: reset-x reset-x-self-test

# four-state reset simulation of both levels in Icarus
reset-x:
	python3 scripts/check_reset_x.py

reset-x-self-test:
	python3 scripts/check_reset_x.py --self-test
