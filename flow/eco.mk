# ECO ROUND SETTINGS (read by the flow Makefile's eco rule)
# Passes of edit, route and extraction on the routed database; the round
# stops earlier once its view of a pass's routed database passes.
ECO_PASSES   := 3
# Route attempts per pass; an attempt that stops in pin access releases the
# nets on the blocked cells for the next.
ECO_ATTEMPTS := 4
# The setup margin is the loss from a pass's view before its route to the
# routed database (about 25 ps in pass 1 of r18a and r18b, eco.tcl).
# From pass 2 on, swaps in place come first (eco.tcl), to the margin goals
# of setup (+10 ps at SS) and hold (+5 ps at FF) on the routed view.
ECO_ARGS := \
	CCC_ECO_SETUP_MARGIN=25 \
	CCC_ECO_SWAP_SETUP_MARGIN=10 \
	CCC_ECO_SWAP_HOLD_MARGIN=5 \
	CCC_ECO_PORT_MARGIN=6 \
	CCC_ECO_PORT_RADIUS=20 \
	CCC_ECO_CLOCK_SLEW=60 \
	CCC_ECO_CLOCK_SLEW_MARGIN=8 \
	CCC_ECO_SLEW_MARGIN=25 \
	CCC_ECO_CLOCK_BUFFER=BUFx12_ASAP7_75t_L \
	CCC_ECO_SLEW_BUFFER=BUFx6f_ASAP7_75t_R
