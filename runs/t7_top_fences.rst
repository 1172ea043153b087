t7: fenced slice groups in the top
==================================

Each slice's stripe register, record register and FIFO were put in an inclusive region under their
slice. The placer keeps every other cell out of such a region, so the register file and the merge
were pushed into the channels, wire grew from 554k to 728k um and WNS fell to -1,654 ps. Soft
regions gave the same. The regions were removed and the groups left to timing-driven placement
(t8, +38.2 ps).

What remains open: the stripe register of slice 0 is placed away from the slice, so ``pix_valid``
reaches the slice at 398 ps against the 150 ps input budget of the slice. The flat path still
meets (+63.9 ps) because the slice's first register has margin, but the budget is not held.
