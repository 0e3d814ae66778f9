# Terceira-ENC settings for the final report

# Give M8 and M9 a resistance
# The platform gives these two supply layers none, and the drop analysis of
# the final report stops without it. The values are those of the extraction
# rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
