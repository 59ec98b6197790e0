# ============================================================================
# route_picture.py: layout picture of the routed design, from its GDS
# ============================================================================

import os

import pya

build = os.environ["FLOW_BUILD"]

# The GDS holds every cell's layout, so no LEF is needed. Only the top
# cell's own shapes are drawn, which are the routing and the power grid,
# since the cells' wells and rails would cover the whole core. The RAMs
# stream as empty cells.
view = pya.LayoutView()
view.load_layout(os.path.join(build, "6_final.gds"), True)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(os.path.join(build, "6_final.png"), 1400, 1000)
