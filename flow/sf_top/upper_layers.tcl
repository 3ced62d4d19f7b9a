# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
source $::env(LAYER_PARASITICS_FILE)
