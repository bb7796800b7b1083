# Kit rule TM2.bR: 5 um of space beside a TopMetal2 line wider than 5 um, over
# a parallel run of more than 50 um. The separation is transparent, because a
# shielded one between a layer and its own wide part finds nothing. A gap
# between two wide lines is found from both sides, so the markers are merged.
source($input, $top_cell)
report("TopMetal2 wide-line spacing", $report)
deep

metal = input(134, 0)
wide = metal.sized(-2.5.um).sized(2.5.um)
gaps = metal.sep(wide, 5.um, projection_limits(50.001.um, nil), transparent)
gaps.polygons.merged.output("TM2.bR", "Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")
