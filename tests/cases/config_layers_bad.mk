# -----------------------------------------------------------------------------
# config_layers_bad.mk  Flow settings with signals on the wrong layers
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal2
