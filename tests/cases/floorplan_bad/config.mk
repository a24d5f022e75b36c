export PLATFORM = ihp-sg13g2
export DESIGN_NAME = usrx
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
