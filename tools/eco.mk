# METAL-ONLY REVISION: ROUTER OPTIONS

# laypnr's detailed_route cures antennas itself and may add repeaters for it, which a metal-only
# change must not. -bridge_antennas keeps the cure to metal jumpers.
ECO_DETAILED_ROUTE_ARGS ?= -bridge_antennas
