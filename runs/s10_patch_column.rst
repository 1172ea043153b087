s9 and s10: patch registers
===========================

After s9 the 257 patch registers were strewn along the bus between the west and east pins, since
any point between two pins at the same height gives the same wire length. They then sat among the
datapath cells and took their tracks. Run s10 keeps ``u_feedthrough`` in an inclusive region 7 um
wide at the west edge, from 36 um up to the top of the slice, so they stand in one column under the
first line buffer as planned. Placement then met with +17.8 ps (s11), and the patch output reaches
its pin at 306 ps of its 420 ps budget.
