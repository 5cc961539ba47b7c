# the other shape that the south row allows: a routing column of 6 um at the west edge, narrower and taller
# slices (about 91.5 by 69 um), and a spine near 31 um. The slice's aspect ratio gives a core of about 87.2 um
# by 64.8 um at 54%.
switch -- $shape_level {
  context_slice {
    set aspect_ratio 0.742
  }
  sabarmati_ree {
    set ingress_width 6.0
  }
}
