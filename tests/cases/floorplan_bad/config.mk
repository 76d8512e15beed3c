# ---------------------------------------------------------------------------
# config.mk    Layout settings that miss the floorplan targets
# ---------------------------------------------------------------------------

export DESIGN_NAME       = frm_top
export PLATFORM          = asap7
export CORE_UTILIZATION  = 60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
