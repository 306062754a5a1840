# GATE SPARE holds a gate of the DROPS_PAIR delta to a spare other than the
# nearest, and avoid SPARE keeps a spare out of the nearest choice.
