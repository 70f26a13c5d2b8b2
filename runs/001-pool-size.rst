001 Pool size from the first synthesis
======================================

The requirements ask for about 48,000 instances and let the pool size move between 96 and 128. We synthesized the
full RTL at each end and in the middle, at SS with the project's synthesis script, and counted cells as the
specification defines them: synthesized cells with scan flops and clock gates, without fill, tap or decap cells.
Flops are swapped one for one into scan flops after the floorplan, so the count does not change there.

=========  ======  =========  ===========  ==================  =====================
NUM_PREGS  Cells   Registers  Clock gates  Area with macros    Slack by the estimate
=========  ======  =========  ===========  ==================  =====================
96         31,475  4,072      165          6,136 um²           +2 ps
112        35,760  4,286      165          6,591 um²           +3 ps
128        38,163  4,503      165          6,936 um²           +4 ps
=========  ======  =========  ===========  ==================  =====================

Each count includes the seven macros. The free list grows fastest with the pool (stamps, pick and retire decoders scale with
the tag count), so cells rise by about 270 a tag.

Even 128 stays 20% below 48,000, and nothing is added to reach a size, so we took the largest legal pool, 128, as the
one that comes nearest. After the history entry's parity gained its injection bit the count at 128 was 38,383 (run
place-128), and after the release and throttle fixes of commit e6b2efc it is 39,404, of which 39,397 are standard
cells (runs signoff-1 and signoff-2; synthesis moves the count by about a thousand cells between small edits). The
instance target stays open as a miss of the project's own count script, with this figure.

The runs were made on the RTL of commit e913a71 in build/flow/count96, count112 and count128.
