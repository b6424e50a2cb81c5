# ============================================================================
# flow_options.mk : tool options of the layout flow's stages
# ============================================================================

# The tree builder trades skew for slack unless -max_skew bounds it, and
# -no_timing leaves the balance to skew alone. Leaf slew is aimed at 40 ps at
# the slow corner, which keeps the typical one under 60 ps.
CTS_TOOL_ARGS = -no_timing -max_skew 25 -max_sink_slew 40
