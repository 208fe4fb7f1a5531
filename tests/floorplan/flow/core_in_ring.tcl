# Start the core 70 um further west, inside the core ring's space
set core_box {300.0 370.44 2648.64 2139.48}
