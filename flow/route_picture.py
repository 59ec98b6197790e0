# ============================================================================
# route_picture.py: layout picture of the routed design, from its GDS
# ============================================================================

import os

import pya

build = os.environ["FLOW_BUILD"]

# The GDS holds every cell's layout, so no LEF is needed. The RAMs stream
# as empty cells and show as gaps in the logic.
view = pya.LayoutView()
view.load_layout(os.path.join(build, "6_final.gds"), True)
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(build, "6_final.png"), 1400, 1000)
