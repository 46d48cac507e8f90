# nextpnr pre-route script: the reset copies' move, DCO A's fixed route, the phase samplers' move
# around it, then the write pointers' fixed routes to the phase samplers
import os

flow = os.environ.get("FLOW_DIR", os.path.join(os.getcwd(), "flow"))
for step in ("place_copies.py", "dco_route.py", "place_samplers.py", "sampler_routes.py"):
    path = os.path.join(flow, step)
    exec(compile(open(path).read(), path, "exec"))
