# Signals up to TopMetal1, above the limit of the block specification
set signal_layer_max TopMetal1
