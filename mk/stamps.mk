# Stage inputs by content

# A stamp holds the sha256 of a stage's input files and settings, and is
# rewritten only when they change, so a file that is touched or checked out
# again restarts nothing. The stamp commands also run under make -n.
STAMP_DIR := $(BUILD)/stamps
STAMP := python3 scripts/stamp.py

# A value in single quotes for the shell
quote = '$(subst ','\'',$(1))'

.PHONY: FORCE
FORCE:
