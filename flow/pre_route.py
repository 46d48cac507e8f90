# nextpnr pre-route script: the reset copies' move, the phase samplers' move, then DCO A's fixed route
import os

flow = os.environ.get("FLOW_DIR", os.path.join(os.getcwd(), "flow"))
for step in ("place_copies.py", "place_samplers.py", "dco_route.py"):
    path = os.path.join(flow, step)
    exec(compile(open(path).read(), path, "exec"))
