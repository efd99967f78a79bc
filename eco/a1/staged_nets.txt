# Nets of A0 whose taps took them over 0.7 ns of transition on the A1
# layout (the flow's extraction at the slow corner): each gets one spare
# stage at the cluster nearest its driver
