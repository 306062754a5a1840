# FIRST RUN
# The 1.2 settings hold unchanged for the first run at 1.111 ns.
