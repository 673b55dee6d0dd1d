violation type: Short
  srcs: net1 net2
  bbox = ( 1, 2 ) - ( 3, 4 ) on Layer M3
