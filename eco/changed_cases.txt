Cases of the earlier bench runs whose expected result changes with the
routing-header fix of revisions A1 and B1 (interface document, section
Pass-through reason codes, paragraph Routing headers by revision, and the
CONTROL row of section Registers). Every case keeps its stimulus and takes
its new expected result from the reference model. "Old" is the expected
result of release 1.1, "new" that of A1 and B1 with RH_STRICT at 0, its
reset value. A count of 5 packets is the same packet once through each
header engine.

Run registers (+test=registers)
  case: "registers: unused CONTROL bits", read of CONTROL after the write of
        fffeff5a
  old:  0000005a
  new:  0002005a (bit 17 is RH_STRICT, read-write, and reads back 1)

Run walk (+test=walk), counters
  case: counter reads "counters after walk"
  old:  PKT_PASS 44
  new:  PKT_PASS 42 (the packets "routing type 2" and "routing type 0" are
        no longer passed through); no other counter changes
  case: counter reads "counters after the walk sweep"
  old:  PKT_PASS 5189
  new:  PKT_PASS 4907; no other counter changes

Run walk (+test=walk), packets: 324 packets in 68 cases, each old result
pass-through code 6. The first four are the directed cases of the walk run,
the others the walk sweep's "routing type T at P" cases, whose routing type
is one bit away from 4 and whose Segments Left is 0.

test  | case                        | packets | old                 | new
walk  | routing type 0              |       1 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 72
walk  | routing type 2              |       1 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 64
walk  | routing type 2 at the end   |       1 | pass-through code 6 | pass-through code 5
walk  | routing type 2 at 248       |       1 | pass-through code 6 | pass-through code 5
walk  | routing type 0 at 168       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 192
walk  | routing type 0 at 176       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 200
walk  | routing type 0 at 184       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 208
walk  | routing type 0 at 192       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 216
walk  | routing type 0 at 200       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 224
walk  | routing type 0 at 208       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 232
walk  | routing type 0 at 216       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 240
walk  | routing type 0 at 224       |       5 | pass-through code 6 | pass-through code 5
walk  | routing type 5 at 40        |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 64
walk  | routing type 5 at 48        |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 72
walk  | routing type 5 at 56        |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 80
walk  | routing type 5 at 64        |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 88
walk  | routing type 5 at 72        |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 96
walk  | routing type 5 at 80        |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 104
walk  | routing type 5 at 88        |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 112
walk  | routing type 5 at 96        |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 120
walk  | routing type 6 at 104       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 128
walk  | routing type 6 at 112       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 136
walk  | routing type 6 at 120       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 144
walk  | routing type 6 at 128       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 152
walk  | routing type 6 at 136       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 160
walk  | routing type 6 at 144       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 168
walk  | routing type 6 at 152       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 176
walk  | routing type 6 at 160       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 184
walk  | routing type 12 at 64       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 88
walk  | routing type 12 at 72       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 96
walk  | routing type 12 at 80       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 104
walk  | routing type 12 at 88       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 112
walk  | routing type 12 at 96       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 120
walk  | routing type 12 at 232      |       5 | pass-through code 6 | pass-through code 5
walk  | routing type 12 at 240      |       5 | pass-through code 6 | pass-through code 5
walk  | routing type 12 at 248      |       5 | pass-through code 6 | pass-through code 5
walk  | routing type 20 at 40       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 64
walk  | routing type 20 at 48       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 72
walk  | routing type 20 at 56       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 80
walk  | routing type 20 at 128      |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 152
walk  | routing type 20 at 136      |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 160
walk  | routing type 20 at 144      |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 168
walk  | routing type 20 at 152      |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 176
walk  | routing type 20 at 160      |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 184
walk  | routing type 36 at 104      |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 128
walk  | routing type 36 at 112      |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 136
walk  | routing type 36 at 120      |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 144
walk  | routing type 36 at 192      |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 216
walk  | routing type 36 at 200      |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 224
walk  | routing type 36 at 208      |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 232
walk  | routing type 36 at 216      |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 240
walk  | routing type 36 at 224      |       5 | pass-through code 6 | pass-through code 5
walk  | routing type 68 at 64       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 88
walk  | routing type 68 at 72       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 96
walk  | routing type 68 at 80       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 104
walk  | routing type 68 at 88       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 112
walk  | routing type 68 at 96       |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 120
walk  | routing type 68 at 168      |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 192
walk  | routing type 68 at 176      |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 200
walk  | routing type 68 at 184      |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 208
walk  | routing type 132 at 128     |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 152
walk  | routing type 132 at 136     |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 160
walk  | routing type 132 at 144     |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 168
walk  | routing type 132 at 152     |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 176
walk  | routing type 132 at 160     |       5 | pass-through code 6 | walked; End.DX2 copy to circuit 3, inner frame at byte 184
walk  | routing type 132 at 232     |       5 | pass-through code 6 | pass-through code 5
walk  | routing type 132 at 240     |       5 | pass-through code 6 | pass-through code 5
walk  | routing type 132 at 248     |       5 | pass-through code 6 | pass-through code 5

Not changed, though they carry a routing header of another type than 4:
walk's "routing type 2 one byte past the end" and "routing type 2 at 256"
(code 5: the header's first four bytes lie outside the packet or the window,
which is judged before the type), traffic's "routing type 2 with segments
left, code 6" (Segments Left 3). The walk sweep's "segments left N at P"
cases carry routing type 4 and keep code 7.
