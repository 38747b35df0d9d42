# Wire edit of the r23 to r25 layout

# The final timing ECO (flow/eco_final.tcl, section 3) applied this list on
# the layout of runs r23 to r25, which the RTL of that time gave. A new
# synthesis renames and reroutes the nets, so the current flow does not run
# it.
#
# r23: net4539's VIA23 (M3 pad 197.208 to 197.226, up to 315.689) stood
# with its corner 18 nm across and 2 nm below the corner of _001147_'s VIA34
# pad (from 197.244, 315.691), against 20 nm corner to corner (M3
# CORNERSPACING; the sign-off's M3.S.6 and Corner_Spacing markers). The M2
# track below is the VDD rail, so the jog cannot move down; the M3 pad is
# lengthened to 315.707 instead, so that the two pads run side by side at the
# 18 nm minimum spacing, outside the end-of-line windows (12.5 nm sideways).
set wire_edits {
    {net4539 M3 197.217 315.675 315.698}
}
