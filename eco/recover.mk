# Settings of the area and power recovery (release 1.3)

# On a first recovered layout, sign-off read a port input's hold at FF 2.5 ps under the flow's extraction,
# so a floor of 11 ps on every changed path keeps release 1.2's worst of 8.2 ps at sign-off.
export RECOVER_HOLD_FLOOR = 11

# A removal is judged before its merged net is routed. One removal that reads 11.5 ps left 9.9 ps once
# timed with the merged net, so 1.5 ps is kept in hand.
export RECOVER_REMOVAL_GUARD = 1.5

# Every changed path keeps each scene's present worst setup slack and 20 ps more. The flow's extraction
# reads release 1.2's worst path at SS 6.9 ps under sign-off, and other paths over it: on a first
# recovered layout with 3 ps here, sign-off read 43.8 ps at SS on a path that the flow read over 46 ps,
# against release 1.2's worst of 52.7 ps.
export RECOVER_SETUP_GUARD = 20

# A removed cell's driver takes over its load and wire. The driver's paths need 30 ps of setup slack above
# the floors.
export RECOVER_DRIVER_GUARD = 30

# A smaller cell's nets are routed again. Rerouted wires moved hold by up to 9 ps where the old route had
# taken a detour, so a resized cell keeps 6 ps over both floors, and the post-route ECO pads what is left.
export RECOVER_RESIZE_GUARD = 6

# Nets on a changed cell stay within 75% of their slew and capacitance limits, since a rerouted wire can be
# longer than the old.
export RECOVER_ELECTRICAL_SHARE = 0.75

# Release 1.2's worst paths at SS and TT, which no change touched, read 0.3 and 1.4 ps under release 1.2
# at sign-off on a recovered layout, where the flow's extraction read them 0.1 ps under and 1.1 ps over.
# Cells on every scene's paths within 3 ps of its start slack go one threshold lower.
export RECOVER_WIN_BACK = 3

# Round 5 splits a net on each path of a scene that stays within RECOVER_WIN_BACK of its start after round
# 4, which has no lower threshold left for cells at SLVT. Loads over 20 um from the driver go to a buffer beside
# it: on release 1.3's worst TT path, an AND3 that fed nine clock-gate enables over 70 um read 35 ps in the
# gate and 34 ps on the wire; with its west and east loads on two such buffers, the flow's extraction read
# that path 17 ps better, and with one buffer for the west loads 6 ps.
export RECOVER_SPLIT_REACH = 20
export RECOVER_SPLIT_CELL = BUFx6f_ASAP7_75t_SL

# Round 6 makes the delay cells before the endpoints in this file one step longer (see the file).
export RECOVER_HOLD_PAD_FILE = $(PROJECT_DIR)/eco/recover_hold_pad.txt
