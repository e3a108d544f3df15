# The kit's recommended rule TM2.bR asks for 5.0 um of space beside a TopMetal2
# line wider than 5.0 um, where the two run side by side for more than 50.0 um.
# Sign-off's run of the kit's deck does not report it, so this deck checks it
# on the whole die. The design has no inductor, so the rule's exception for
# inductor regions is not applied.
source($input, $top_cell)
report("TopMetal2 space beside a wide line", $report)
deep

topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
narrow = topmetal2 - wide
run = projection_limits(50.0.um + 0.001.um, nil)

# wide against wide, then wide against narrow
pairs = wide.space(5.0.um, projection, run)
pairs += wide.sep(narrow, 5.0.um, projection, run)
pairs.output("TM2.bR", "TopMetal2 space under 5.0 um beside a line wider than 5.0 um, over a run of more than 50.0 um")
