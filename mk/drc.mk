# windows of the top that the sign-off DRC draws have covered together
PYTHON_EXE ?= python3
DRC_WINDOWS := 2450
DRC_DRAWS ?= $(wildcard $(SIGNOFF_OUT)/ibc_top/drc build/drc_seed*/drc)

.PHONY: drc-windows
drc-windows:
	[ -n "$(DRC_DRAWS)" ] || { echo "no DRC draws of the top under build/"; exit 1; }
	$(PYTHON_EXE) scripts/drc_windows.py --windows $(DRC_WINDOWS) $(DRC_DRAWS)
