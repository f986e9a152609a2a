# The first Vt gives the flops and the clock buffers. DFFHQx4 is barred on
# make's command line (the platform overwrites DONT_USE_CELLS), so every flop
# maps to DFFHQN and has a scan twin.
export ASAP7_USE_VT          = LVT RVT SLVT
export ADDER_MAP_FILE        =
# -nofsm keeps the RTL's own state encoding: with the one-hot recoding of
# fill_state, sign-off's rtl check left its registers unpaired (r09 to r14).
export SYNTH_ARGS            = -noabc -nofsm
export ABC_AREA              = 0
export ABC_CLOCK_PERIOD_IN_PS = 1066
export SYNTH_HIER_SEPARATOR  = .
