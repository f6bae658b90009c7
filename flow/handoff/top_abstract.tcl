source flow/dse_top/setup.tcl

# The top's abstract keeps its own TopMetal2 straps exact and closes the layers below, so that the chip's core rings
# can meet the supply pins at the taps between them.
set strap_layer $top_strap_layer
