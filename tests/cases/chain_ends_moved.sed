# Chain 0 moved back by one flop: its second flop becomes its head.
/^0 0 0 flop /d
s/^0 1 0 flop /0 0 0 flop /
