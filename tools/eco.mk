# repair options of laypnr's own for the kit-update ECO
# Its hold repair pads ends that already meet the margin unless told otherwise, and its repairs
# may move placed cells. These are kept apart from tools.mk, which every stage hashes, so that
# the frozen layout is not built again for them.
export ECO_SETUP_OPTIONS := -skip_cell_moves
export ECO_HOLD_OPTIONS := -hold_missed_only -skip_cell_moves
