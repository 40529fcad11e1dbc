# INPUT HOLD MARGIN
# The flat design's mean clock arrival, from which the port budgets count, takes in the
# lanes' registers, which the top's timer sees only as blocks. At the fast corner of run
# T7 it stood 0.134 ns ahead of the hub's, and a scan input into lane 0 missed hold by
# 0.024 ns flat while the top passed it at 0.141. With the lanes' trees of release 3.0 it
# stands 0.025 ns after it. The SDC takes this margin off the -min delay of every input
# that a sign-off mode times, so the repair keeps that much more hold in hand there.
set ::input_hold_margin 0.05
