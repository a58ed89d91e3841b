# Fillers come in every threshold flavour, because a gap takes the implant of
# the cells beside it. Decap cells are left out, because their M1 shapes can
# meet the routed pin vias.
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
