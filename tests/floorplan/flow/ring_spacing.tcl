# Core rings 3 um apart, closer than rule TM2.bR allows for 10 um lines
set ring_spacing 3.0
