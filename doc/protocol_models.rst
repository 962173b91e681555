Protocol models
===============

Each channel keeps three frame buffers in its HyperRAM. The frame store controller in the memory
domain owns the buffer table, writes camera frames into it and reads the claimed frame back for the
output. The frame aligner in the output domain decides once per output frame which stored frame to
show and claims it. The two sides talk only through request/acknowledge bundles, one transfer
outstanding on each: the writer status (memory to output), the claim and its grant or refusal, and
the go that starts the fetch of an output frame.

Three Murphi models check this. ``formal/murphi/buffer_ownership.m`` is the message model of the
writer, the read engine and the aligner. ``formal/murphi/aligner_pipeline.m`` follows the aligner's
decision datapath (``rtl/output/frame_aligner.sv``) cycle by cycle against the buffer table, with
its two-cycle status pipeline. ``formal/murphi/provisional_rejoin.m`` is the message model again,
for a camera without line numbers, with the provisional frames of a rejoin and the hold claim
that follows them. All three are checked with rumur (Debian package ``rumur``) by
``scripts/run_models.sh``. The models found faults in the protocol as first written down and in
later rules, listed under Findings. The rules below are the protocol after the fixes, and the
models pass with them.

Protocol as checked
-------------------

Normal operation
~~~~~~~~~~~~~~~~

At every camera frame start the writer picks a buffer for the new frame. It takes the oldest buffer
that is neither the claimed buffer nor the newest complete buffer besides the claimed one. That
second buffer is the read engine's substitution source, so the pick never takes a frame that the
read engine may still read. A free buffer counts as the oldest. With three buffers the pick always
finds one. The writer closes a frame as ``COMPLETE`` as soon as its last line is written, and a
frame still open at the next frame start is closed then. A frame closed without a written line is
freed.

The writer sends its status when a frame opens and when a loss is declared: the sequence number of
the newest frame, the latest line period, the lost flag, the newest complete sequence number and
event_line, the line at which the frame opened (0 at a frame start). The aligner stamps the
status with its arrival time moved back by event_line lines, but never before the stamp of the
previous frame. A status is on the aligner's input for one cycle and takes effect at the end of
the second cycle after it, and the next status cannot come before then.

The aligner decides at the start of output vertical blanking. In the decide cycle it takes one copy
of its status registers (newest frame W and its stamp, lost flag, newest complete C), and the
datapath works on that copy only. It claims, in order: the newest complete frame when the camera is
lost (a hold), W when its phase reaches S, or max(S, blanking) + BAND when taking W would drop
frames, C when it is newer than the frame shown, and otherwise it repeats. The claim service grants
a claim if a buffer holds that frame, makes that buffer the claimed one and releases the old claim
in the same cycle. A refusal leaves the old claim, and the aligner repeats.

Four lines before the output frame start, at go, the aligner checks both ways. If the decision was
a hold and a status without lost has arrived since decide, it runs the choice again with the same
rules, and a granted claim ends the hold. Otherwise, if the decision was not a hold and a loss has
been reported since decide, it claims a hold. Then it sends go, and the read engine fetches the
claimed frame from line 0. The read engine fetches line n of a frame that is still being written
only when the writer has passed line n + 1.

Special cases
~~~~~~~~~~~~~

A line that the claimed frame lacks is read from the substitution source R, the newest complete
frame besides the claimed one, decided per line. If R lacks line n as well, R's last line is used
when n lies past the end of R and R is complete. Otherwise the line is black. Every such line is
flagged ``SUBSTITUTED``.

When the pick's candidate is the buffer of a line fetch in flight, the pick waits until that fetch
ends. The wait is one line fetch at most (about 27.5 us), because after the frame start the
candidate is never the substitution source again. The input line queue absorbs it.

The lost flag of the status rises when the loss is declared and falls only with the status that
opens the rejoin frame, never when the clock returns. A hold claim is granted the newest complete
frame that is not stale. That frame may be one older than the frame shown before, when the aligner
was reading the frame that the loss cut short. This is the one case in which the output goes back
in sequence, and it is flagged ``HOLD``. The specification's rule is that a lost camera holds its
last good frame, and a frame closed ``PARTIAL`` is not one. The go re-check claims a hold for any
loss seen since decide, even if the camera is back by go, so a dropout between decide and go is
shown as one held frame.

A loss reported after go and over by the next decide is answered at that decide. The loss may have
cut the frame shown, so where the choice would repeat that frame the aligner claims a hold instead,
flagged ``HOLD`` and ``LOST``. Where W or C can be claimed, the claim goes ahead without either
flag. W opened after the return and C is complete, so neither can be the cut frame. The aligner
keeps one flag of the losses seen. Every status with lost sets it, and it is cleared at
decide, at a re-run and at every check at go, after the check has read it, so at decide it holds
only the losses reported after go. Only the decide reads it, never a re-run. Of the three models,
only the aligner pipeline model has this rule. For example, a camera at 25 frames/s that is lost
after go in its vertical blanking and rejoins at its next frame start just before decide gives a W
short of S and a C equal to cur, so the aligner claims a hold. At 30 frames/s the same W meets S,
and the aligner claims it.

A frame whose sequence number has fallen 64 or more behind the newest frame is stale. A stale frame
counts as older than every other frame in the pick and in every comparison, it is never matched by
a claim and never used as substitution source, and it is freed once it is neither claimed nor being
read. The aligner treats a claimed frame 64 or more behind W as older than every frame. Without
this rule a camera whose clock drops out in every frame never completes a frame, the held frame
ages without limit, and after 128 frames the modulo-256 compare inverts. Frames that close without
a written line have the same effect without any loss.

GUARD_LINES defaults to 10 and BAND_LINES to 16.

Provisional frames
~~~~~~~~~~~~~~~~~~

A camera without line numbers that is released in active video writes the rest of its frame
provisionally: the writer picks a buffer as usual, marks it provisional and stores the lines from
memory line 0, and no status goes out. A provisional buffer is never read, never matched by a
claim and never the substitution source. A frame start or a loss before its close frees it.

The input line queue closes the frame at its frame end, or when provisional line 719 has been
handed, with the number of lines that the core counted. The writer may still have the last line
to write, and once it has, it closes the buffer as ``COMPLETE`` and places the lines so that the
counted lines end at line 719. In that same table cycle a standing granted hold claim moves to the
buffer. Every status is held from the queue's close until that table close, a newer one replacing
the held one, so the status that announces the frame, and any status after it, finds the frame
complete and placed. The aligner's cur stays the frame that it claimed, and its next granted claim
ends the follow.

Buffer ownership model
----------------------

The model has one process per unit: the camera with the writer and the buffer table, the read
engine, the claim service, and the aligner. Messages are the four bundles, each a slot that holds
one transfer. Sending into a full slot is an error, and so is a grant without a claim outstanding
or a go while the read engine still fetches the previous frame.

.. list-table:: Size of the buffer ownership model
   :header-rows: 1

   * - Item
     - Value
   * - Buffers
     - 3 (a scalarset, so the checker reduces by symmetry)
   * - Active lines per frame
     - 2, with GUARD_FETCH = 1
   * - Sequence numbers
     - ages 0 to 5 behind the newest frame, 5 standing for stale
   * - Camera losses per run
     - at most 3, each followed by a rejoin at line 0 or line 1
   * - Frames in flight
     - up to three: one being written, one claimed, one substitution source

Sequence numbers are kept as ages behind the newest frame, so that the state count does not grow
with the modulus. Age 5 stands for the stale limit. With losses turned off, a live frame still
reaches age 4, and age 5 as well, because a frame start that comes before any line of the frame
is written frees that frame and leaves R to age. A run that treats an age of 3, 4 or 5 as an error
fails at once for this reason.

Time is abstracted. The aligner's phase test is nondeterministic where the phase can be short of S:
a newest frame that started after the last line fetch of the output frame may be taken or not, and
an older one must be taken at decide. At the go re-run any frame that arrived after decide may be
taken or not. The abstraction rests on these assumptions, each of which also holds in the RTL
timing.

.. list-table:: Timing assumptions of the buffer ownership model
   :header-rows: 1

   * - Assumption
     - Reason
   * - A status transfer and a pick may meet a claim. They are over before the go point, before
       the read engine's next line, and before the decision unless the camera event came after
       the last line fetch of the output frame.
     - A bundle crossing takes a few cycles and a pick waits one line fetch at most. The go point
       is 26 lines after the decision.
   * - The read engine has fetched every line of an output frame before the next decision.
     - The formatter consumes the last active line before vertical blanking.
   * - Camera frame starts are one camera frame apart. Measured against three positions of the
       output frame (blanking, fetching, after the last fetch), a camera within 1% of the output
       rate slides back by at most one position and not in two frames running.
     - The cameras run at 25 or 30 frames/s within 1%.
   * - The grant of a claim returns before the go point.
     - Same as the first row.
   * - A frame closes in the same step as its last line.
     - The RTL closes it a few cycles later. A fetch of the last line in those cycles would be
       substituted, but at a phase of S or more that fetch comes lines later.

The model leaves out pixel data (a line fetch checks that the line still belongs to the frame it
started on), the input line queue, the burst scheduler (a fetch has a start and an end, and any
writer step may fall between them), the output line queue and formatter, the latency report, resets
of one domain, the status that the RTL sends at a loss before any frame exists, and more than three
losses in one run. A wider run of the first version of the model, with one loss allowed in every
output frame and no limit on their number, passed in 182 s. It was not repeated for this version
because the rules added since make it longer than the five-minute limit.

.. list-table:: Properties of the buffer ownership model
   :header-rows: 1

   * - Name in the model
     - Meaning
   * - claimed buffer holds the claimed frame
     - The writer never picks the claimed buffer, so it holds the granted frame while the claim
       stands (a claimed frame closed without a line keeps its number until the claim moves).
   * - granted frame still held
     - A grant in flight names the frame in the claimed buffer.
   * - fetched line still holds its frame
     - The writer never writes a buffer during a line fetch from it.
   * - read engine stays behind the writer
     - A fetch from a frame still being written reads a line that the writer passed.
   * - writer pick always finds a buffer
     - A pick candidate exists at every frame start.
   * - aligner and frame store agree on the shown frame
     - Outside a claim, the aligner's cur_seq is the frame in the claimed buffer, and it has a
       frame exactly when a buffer is claimed.
   * - aligner shows an older frame (assertion)
     - A grant never goes back in sequence, except for a hold.
   * - loss seen before the go point but the frame is no hold (assertion)
     - The re-check at the go point works.
   * - cut frame shown as a new frame (assertion)
     - A frame that a loss had cut before a claim by number reached it is never shown without
       ``HOLD``.
   * - last line of the claimed frame substituted although written (assertion)
     - A frame closed at its last line gives that line to the read engine without the guard.
   * - read engine fetches an unwritten line, read engine keeps the writer pick waiting
       (assertions)
     - Substitution reads only written lines, and the pick waits for one fetch at most.
   * - aligner always has a choice
     - A decision is always possible.
   * - every claim is answered, every output frame reaches its go point (liveness)
     - From every state a state without a claim outstanding, and a go point, can be reached.

Aligner pipeline model
----------------------

Time runs in ticks of half an output line. Within a tick the aligner runs out_clk cycles, and the
memory side (camera frame starts, losses and rejoins, the writer status, the claim service) can fall
between any two of them. The decide, go and frame start events each take the first cycle of their
tick. A tick passes only when the aligner is idle and no bundle is busy, so the status pipeline, the
decision and the claim round trip all finish within the tick, as they do in the RTL (a few tens of
cycles against 1650).

.. list-table:: Size of the aligner pipeline model
   :header-rows: 1

   * - Item
     - Value
   * - Output raster
     - 6 active and 17 total lines (34 ticks), decide on tick 12, go on tick 26
   * - Blanking against S
     - 22 ticks of blanking, above S = 20 ticks at 30 frames/s and below S = 25 ticks at 25
       frames/s, the same order as 30 lines against 10 and 151 lines at full size
   * - Steady camera
     - frame period 33, 34 or 35 ticks at 30 frames/s (line period 2 ticks) or 41 ticks at 25
       frames/s (line period 3 ticks), frame starts jittered by one tick either way; the camera
       at the output rate starts at any of the 34 phases
   * - Camera with losses
     - no jitter, frame period 34 or 41 ticks, at most two losses, each rejoining at line 0 (no
       line numbers) or line 3 (event_line = 3)
   * - Status pipeline
     - three cycles from arrival to effect, one status at a time
   * - Datapath
     - three cycles from the copy of the status to the choice
   * - Stamp
     - age of the newest frame's stamp in ticks, saturating at 21, past every threshold at decide
       and at go
   * - GUARD_LINES, BAND_LINES
     - 10 and 2

.. list-table:: Aligner registers in the model
   :header-rows: 1

   * - Model
     - RTL
     - Use
   * - pipe
     - status_valid, status_scaled, status_apply
     - stage of the status on its way in
   * - w_seq, w_ticks, al_lost, c_seq, c_valid, have_status
     - writer_seq, stamp_time, lost, complete_seq, complete_valid, have_status
     - newest frame and its stamp, lost flag, newest complete frame
   * - lost_since_decide, rejoin_since_decide
     - same
     - status with lost set, or clear, applied since the last decide or re-run (lost_since_decide
       is also cleared at every check at go)
   * - d_seq, d_phase, d_lost, d_c, d_c_valid, d_have_status
     - decide_seq, phase, decide_lost, decide_complete_seq, decide_complete_valid,
       decide_have_status
     - one copy of the status, taken in the decide cycle or at a re-run
   * - d_lost_after_go
     - decide_lost_after_go
     - lost_since_decide with cur valid, taken in the decide cycle only (without the RTL's resync
       term, because the model has no writer restart)
   * - recheck_armed, hold_armed, rerun, go_pending
     - same
     - decision was a claim or a repeat, decision was a hold, choice is a re-run, go seen
   * - next_seq, next_valid, next_hold, next_lost, next_repeat, next_drop
     - same
     - frame and flags for the next output frame
   * - cur_seq, cur_valid
     - same
     - frame shown, taken from next at the output frame start

The guard is checked with the true camera timing, not the aligner's stamp. Line m is in memory one
camera line after its own start, lines 0 to 3 may all be fetched at the go point, and later lines
one line after the formatter frees their queue slot. Whenever a claim is granted a frame still
being written, every line from the frame's first written line on must be fetched after the writer
has passed the next line, and the last line after it has been written, because the frame closes
then.

The model leaves out the read engine's per-line fetches (the guard is checked when the claim is
granted), pixel data, the full-size arithmetic (the conversion of the line period from memory to
output cycles and its truncation, see below), the latency report and the stamp ageing, the writer
restart after a memory reset (the sequence jump and the status sent at a loss before any frame),
more than two losses, rejoins at other lines, jitter together with losses, and the 30 frames/s
cameras off the output rate in runs with losses. Its choice also lacks two details of the RTL's.
With no valid frame shown and nothing to claim, the model repeats without a claim where the RTL
claims a hold. A repeat of a frame shown with ``HOLD`` does not carry ``HOLD`` on, so next_hold is
set by a hold claim only.

.. list-table:: Properties of the aligner pipeline model
   :header-rows: 1

   * - Name in the model
     - Meaning
   * - choice breaks the guard (assertion)
     - A frame granted while written is read behind the writer, line by line.
   * - band delays the next frame (assertion)
     - When W is the frame after the one shown and its phase reaches S, the aligner takes it. The
       band acts only on the drop side.
   * - drop right after a repeat, repeat right after a drop (assertions)
     - A steady camera with one tick of jitter never dithers.
   * - loss seen before the go point but the frame is no hold (assertion)
     - A loss applied in any cycle before go makes the frame a hold.
   * - hold kept after a rejoin announced before go (assertion)
     - The camera was lost at decide, came back after it and stayed, and at go its newest frame,
       counted from its virtual start, meets even the drop threshold. Then the next output frame
       is not a hold.
   * - aligner shows an older frame (assertion)
     - A grant never goes back in sequence, except for a hold.
   * - loss flag at decide differs from the losses after go (assertion)
     - At decide, lost_since_decide is set exactly when a status with lost was applied after go
       was sent.
   * - hold after a loss after go although a newer frame can be claimed (assertion)
     - After a loss seen after go and over by decide, with a frame shown, a decision in which W or
       C can be claimed makes no hold claim and is not flagged ``LOST``.
   * - frame shown at a loss after go repeated without a hold (assertion)
     - After such a loss, a decision in which neither W nor C can be claimed is a hold claim
       flagged ``HOLD`` and ``LOST``.
   * - aligner and frame store agree on the shown frame
     - Whenever no claim is in flight, the next frame and the claimed buffer agree.
   * - claimed buffer keeps its frame
     - A claimed buffer keeps its sequence number, freed or not.
   * - pipeline finishes within the tick
     - Decide finds the aligner idle, and go has been sent before the frame start.
   * - every output frame reaches its start (liveness), and no deadlock
     - Every output frame gets a frame or a repeat.

The three assertions on the loss after go are judged against checker flags of their own (go_sent,
loss_seen_after_go, returned_at_decide), which follow the statuses applied after go was sent and
do not read the aligner's flag. Every branch of them is reached. Copies of the model run by hand,
each with one case asserted away, failed within 2 s for a W claimed, a W claimed across dropped
frames, a C claimed where W could not be, and a hold at 25 frames/s and at the output rate.

Guard margin at full size
~~~~~~~~~~~~~~~~~~~~~~~~~

The model's scaled arithmetic needs a phase of 9 lines at the output rate, so GUARD_LINES = 8 fails
(at 25 frames/s, where S lies above the blanking) and 9 passes on the boundary. At full size the
same count goes as follows for a camera at the output rate (line period U = 3300 out_clk). Camera
line m is in memory at most m lines plus 1.01 U after the frame start: 0.39 U of active video and up
to ten 2.75 us bursts when writes and reads alternate. Line 3 is fetched no earlier than the go
point (4 U before the frame start) plus three uncontested line fetches of 0.31 U each, and it needs
line 4 in memory. So the phase must be at least 4 U + 1.01 U + 4 U - 0.93 U = 8.08 U, or 9.01 U if
the first four fetches were back to back at no cost. GUARD_LINES = 8 is short by 0.08 line, and a
camera parked at S would have line 3 substituted in every frame. GUARD_LINES = 10 leaves 1.92
lines, which also covers the truncation of Lo (less than one out_clk per line, so less than 0.22 U
over 719 lines). It costs 89 us of latency: at 25 frames/s the worst case becomes 40 ms + 6.83 ms +
0.71 ms = 47.5 ms, within the two-frame bound of 66.7 ms.

Provisional rejoin model
------------------------

``provisional_rejoin.m`` is ``buffer_ownership.m`` with the camera of a channel whose line-number
words are off. A rejoin is either a release in active video, which opens a provisional frame at
once, or a release in vertical blanking, which rejoins at the next frame start. The provisional
frame goes through the steps of the RTL as separate rules, so that claims, picks, fetches and
statuses can fall between any two of them:

.. list-table:: Steps of a provisional frame in the model
   :header-rows: 1

   * - Rule
     - Step
   * - camera rejoin without line numbers
     - pick of a buffer marked provisional, no status
   * - camera line
     - a line written at the next memory line, up to the last line
   * - provisional frame end
     - the queue's close, with the lines counted (any number from the lines handed to the last
       line) and possibly one handed line still to write; the status is built and held
   * - writer catches up
     - that last line written
   * - provisional close in the table
     - ``COMPLETE``, the lines placed by the count, a standing granted hold claim moved to the
       frame, the held status released

.. list-table:: Size of the provisional rejoin model
   :header-rows: 1

   * - Item
     - Value
   * - Buffers, lines, ages
     - as in the buffer ownership model (3, 2, 0 to 5)
   * - Camera losses per run
     - at most 2, each followed by either kind of rejoin
   * - Lines counted in a provisional frame
     - 1 or 2, at least the lines handed

Sequence numbers are ages here too. A provisional frame that a frame start or a loss frees leaves
its number to the next frame in the RTL, and the model ages the other frames once more instead,
which only brings them to the stale limit sooner. Besides the timing assumptions of the buffer
ownership model, the next camera frame start does not come while a frame closed by the queue waits
for the table: it comes at least 29 lines later, while the writer is at most one line write
(30.8 us) behind.

The model leaves out everything that the buffer ownership model leaves out, and also the rejoin
with line numbers in mid-frame (``buffer_ownership.m`` has it), a lost first line of a provisional
frame, and a third loss. Both cuts keep it inside the limit of five minutes. The rules added to
``buffer_ownership.m`` itself, with three losses, both rejoins with line numbers and a lost first
line, gave 16.3 million states in 480 s on the build machine under a load of 25 to 30, and this
model with three losses 12.4 million states in 414 s. Both passed.

.. list-table:: Properties added in the provisional rejoin model
   :header-rows: 1

   * - Name in the model
     - Meaning
   * - claimed frame is never provisional
     - No claim by number or hold, and no follow, reaches a buffer whose lines have no place yet.
   * - read engine reads a provisional frame (assertion)
     - The read engine never takes a line from a provisional buffer.
   * - line read from another place than its camera line (assertion)
     - A placed frame holds its lines at the places of their camera lines.
   * - hold claim moves only to a newer frame
     - A moved claim was a granted hold claim, and the frame it moved to is newer than cur.
   * - aligner hears of every loss
     - Once every status has arrived, a lost camera is lost for the aligner.

The other properties of the buffer ownership model hold as they are, except that a granted grant
and cur may name the frame that a hold claim has left once it has followed a provisional frame.

Results
-------

The models are generated with ``rumur --threads 2`` (rumur 2025.02.02) and compiled with
``cc -O2 -mcx16``. The figures are from ``make model`` at commit ``4e45eac`` (the RTL of commit
``1ee19fa``) on the 15-core build machine under a load of 6 to 16.

.. list-table:: Model check results
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Time (s)
   * - buffer_ownership.m
     - no error, no deadlock, both liveness properties hold
     - 5,931,477
     - 13,635,733
     - 66
   * - aligner_pipeline.m
     - no error, no deadlock, liveness holds
     - 7,577,195
     - 11,132,929
     - 57
   * - provisional_rejoin.m
     - no error, no deadlock, both liveness properties hold
     - 4,262,696
     - 13,930,401
     - 53

The times include the liveness proof, which rumur runs after the search. ``make model`` took
3 min 12 s in all, and ``run_models.sh --self-test`` 3 min 13 s for all 28 copies under a load of
16 to 19, every copy caught, most of it generating and compiling them. The aligner pipeline model
had 7,400,339 states before the rule for a loss after go was added, and took 50 s on its own at a
load of 2.5. Three further runs were made by hand and are not part of the script:

.. list-table:: Runs outside the script
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time (s)
   * - aligner_pipeline.m with GUARD_LINES = 9
     - no error
     - 7,569,950
     - 62
   * - buffer_ownership.m with the RTL's pick (see BO-8) and no new line fetch while a pick waits
     - no error
     - 5,879,184
     - 92
   * - buffer_ownership.m without losses, an age of 3, 4 or 5 treated as an error
     - error for each
     - 5,659 to 27,439
     - 1

Findings
--------

Each finding below was a counterexample against the protocol or a rule as first written. The
trace is given in short, the fix is part of the protocol above, and a copy of the model with the
old rule is kept in ``tests/cases/murphi/`` so that ``scripts/run_models.sh --self-test`` sees it
fail again.

.. list-table:: Counterexamples and fixes
   :header-rows: 1

   * - Id
     - Counterexample in short
     - Fix
   * - BO-1
     - Loss and rejoin. The next frame start closes frame F0 before any line of it was stored, so
       F0 is complete without line 0 (a rejoin at line k leaves lines 0 to k - 1 out the same
       way). F1 is claimed while written and line 0 is not yet passed, so it is substituted from
       F0, which never wrote it. The read engine fetches an unwritten line.
     - Substitution reads R line n only if R holds it, R's last line for the tail of a complete
       R, otherwise black.
   * - BO-2
     - The claimed frame F1 was cut by a loss before line 0, so line 0 is substituted from the
       complete frame F0. While that fetch is in flight the next frame start closes F2, F0 is no
       longer the newest complete frame, and the writer picks F0 and starts writing it.
     - The pick waits while a line fetch from its candidate is in flight.
   * - BO-3
     - The claimed frame is itself the newest complete frame and has no line 0, so line 0 comes
       from the older complete frame F0. After a loss and rejoin the writer's pick, which spares
       only the newest complete frame and the claimed one, chooses F0, and the read engine starts
       another fetch from F0 while the pick waits. Without the wait of BO-2 it would overwrite
       F0.
     - The pick spares the newest complete frame besides the claimed one, which is the
       substitution source. The wait then lasts one fetch at most.
   * - BO-4
     - The aligner claims W while written, and the camera is lost right at the decision, so W is
       closed ``PARTIAL``. The re-check at the go point claims a hold, which is granted W - 1,
       one older than the frame claimed. The same happens when W was shown in the frame before.
     - Kept as designed (hold shows the last good frame) and flagged ``HOLD``. The order rule
       has this one exception.
   * - BO-5
     - With no stale limit, after three losses and rejoins the claimed frame falls more than five
       frames behind the newest one. With one loss in every output frame no frame completes and
       the distance has no bound, so an 8-bit compare inverts after 128 frames.
     - Stale limit of 64 frames as described above.
   * - BO-6
     - A frame claimed while written stays ``WRITING`` until the next frame start, so its last
       line can never pass the guard test and is substituted although it has been written.
     - The writer closes a frame at its last line, and a closed frame is read without the guard.
   * - BO-7
     - The writer sends a status with lost clear when the clock returns, before the rejoin frame
       opens. Its newest frame is still the one the loss cut, the aligner claims it by number as a
       new frame, and it is shown without ``HOLD``.
     - The status goes out when the rejoin frame opens, and only that status clears lost.
   * - BO-8
     - Not a counterexample: an earlier pick rule spared the last frame closed as complete even
       when it was the claimed one (the rule that BO-3 replaced). With the read engine starting no
       line fetch while a pick waits, the model passes with that rule too, so nothing unwritten or
       overwritten is read, but the pick can take R while the claimed frame needs it, and those
       lines come out black.
     - The RTL now spares the substitution source as well (``frame_store_table.sv``, commit
       ``6c76c41``), which is the rule of BO-3 that the model checks.
   * - AP-1
     - Lost before the decision tick. The rejoin status arrives between the decision event and
       the load of the decision registers, and the camera is lost again before the go point.
       The re-check compares with a lost flag sampled at the decision tick (lost), sees no
       change, and the frame is shown as a normal frame while the camera is lost. In the RTL's
       pipeline the same happens when the decision is a hold, the go re-run claims the rejoined
       frame, and the camera is lost again before go.
     - The re-check asks for a hold when a loss was reported since the decision or the re-run and
       the claim it made was not a hold.
   * - AP-2
     - A camera frame start falls on the decision. Its status arrives after the compare cycle has
       judged the previous W (phase above S). The last cycle reads W again and claims the frame
       that has just started, which the writer has not passed.
     - The decision registers take one copy of the status in the first cycle.
   * - AP-3
     - Camera at the output rate, phase 17 ticks against S = 16 (GUARD_LINES 8). Line 3 is
       fetched at the go point before line 4 is in memory. With more blanking than S this shows
       at 25 frames/s: a frame taken at a phase of 22 ticks against S = 21 needs 23.
     - GUARD_LINES defaults to 10, derived above.
   * - AP-4
     - Camera at the output rate whose frame start jitters by a tick around decide, with the band
       added to S alone (S + BAND = 24 ticks against 22 of blanking): repeat, then a drop at a
       phase of 24 ticks, then a repeat again.
     - A drop through W needs max(S, blanking) + BAND.
   * - AP-5
     - The status pipeline takes the sequence number a cycle before the stamp. A decide in that
       cycle judges the new frame by the old stamp and claims it at once, and the writer has not
       passed its lines.
     - The sequence number, stamp and flags of a status take effect in the same cycle.
   * - AP-6
     - The camera is lost at decide, so the decision is a hold. It rejoins at line 3 right after
       decide. Without a re-run at go, or with the rejoin frame stamped at its arrival instead of
       k lines earlier, the next output frame is held, although the frame meets the drop
       threshold at go.
     - The go re-run after a hold decision, with the stamp moved back by event_line lines.
   * - PR-1
     - Loss, rejoin without line numbers, and a hold at decide that is refused (no complete frame
       yet). The queue closes the provisional frame with one line still to write and announces
       it at once. The status arrives, the re-run at go claims the frame by number, and the claim
       service grants the buffer, which is still provisional and may not be read.
     - Every status is held from the queue's close until the table holds the frame as complete.
   * - PR-2
     - A provisional frame of two counted lines whose last line lost its SAV: one line written.
       Placed from its last written line, that line becomes line 1, although the camera sent it
       as line 0.
     - The queue passes the offset from the lines counted with its close, and the tail rule reads
       the missing last line from the line before it.
   * - PR-3
     - A hold claim follows a provisional frame. The next claim by number is refused (its frame
       was freed before a line was written), so the aligner repeats cur, the frame that the hold
       claim has left, while the claim stays on the provisional frame. The output frame is
       flagged REPEAT with the old frame's number and latency and shows the newer frame's lines.
       Found by an assertion of the first run, which was then removed.
     - None in this release: no buffer is read that the claim does not protect, and the next
       granted claim ends it. Listed as a known issue.

The first version of the aligner pipeline model had 5 blanking lines, fewer than S, and started
the camera at the output rate at one fixed phase of 12 ticks. AP-4 could not occur in it, and its
jitter checks only ever saw drifting cameras. The model now has more blanking than S at 30 frames/s
and starts that camera at any phase.

Decisions made for the models
-----------------------------

* The writer status bundle carries only the newest status. A status that finds the bundle busy is
  sent when it is free.
* The status of a new frame is sent after the pick, so a pick that waits delays the arrival stamp,
  which makes the phase look smaller (the safe side).
* A frame closed with no line written is freed, as in the RTL. If it is claimed, it keeps its
  sequence number until the claim moves, and its lines all come from substitution.
* A camera without line numbers is modelled as a rejoin at line 0, that is, at its next frame
  start.
* A hold claim carries no sequence number.
* The go point waits for the grant of its claim, hold or re-run, before it sends go.
* The go re-check follows the RTL: a loss reported since decide gives a hold even when the camera
  is back by go.
* A loss reported after go and over by decide follows the RTL: it is taken at decide only, and it
  holds only where the choice would repeat the frame shown.
* The substitution, pick, hold, stale and re-check rules and GUARD_LINES as in the findings.

Directed testbench cases
------------------------

Each counterexample becomes a directed case of the top-level testbench. Line numbers are for the
CI raster (24 active lines, decide on line 24, go on line 26). The cases marked written are in
``tb/cases_ownership.svh`` and ``tests/cases/tb/ci.list``, sometimes with a simpler stimulus than
planned, which the note gives. The others are not written.

.. list-table:: Directed cases from the models
   :header-rows: 1
   :widths: 20 10 40 22 8

   * - Case
     - Rows
     - Stimulus
     - Expected outcome
     - State
   * - substitute_missing_line
     - BO-1, BO-3
     - Camera 0 with line numbers, chased two lines above S. Its clock stops in output line 2 and
       returns half a frame later at its line 16, so the rejoin frame lacks its first lines. The
       next frame is claimed while written and the clock stops one line after decide.
     - The hold shows the rejoin frame, its missing lines substituted from the frame before the
       first stop. No unwritten line is read (segment payload, RTL assertions), and the pick
       spares the substitution source.
     - written, listed miss (see ``tests/known_misses.txt``)
   * - pick_during_substitute_fetch
     - BO-2
     - The claimed frame lacks lines 0 to 11. A camera frame start falls while the read engine
       fetches a substituted line from R.
     - No write burst to R's buffer until that fetch ends.
     - not written; RTL assertion "writer picked buffer under a line fetch"
   * - claimed_newest_complete_substitution
     - BO-3
     - The claimed frame is the newest complete frame and starts at line 12; a loss and a rejoin
       during the output frame.
     - Lines 0 to 11 all come from R.
     - not written as such; substitute_missing_line reaches the same pick
   * - loss_during_read_chase
     - BO-4, BO-6
     - Camera 0 chased two lines above S; its clock stops one line after decide.
     - The next output frame has HOLD and LOST and shows the frame shown before (one older than
       the frame claimed at decide). Read back from CH_STATUS.
     - written; CH_STATUS passes, model agreement is a listed miss
   * - flapping_camera
     - BO-5
     - The clock stops for 10 us in every output frame for 200 output frames.
     - No frame goes back except at a hold; live video within two frames after it settles.
     - not written: 200 frames are far past a minute of simulation
   * - loss_rejoin_loss_at_decision
     - AP-1
     - Camera 1 with line numbers stops in output line 14, returns 4.5 lines later at its line 12,
       so its rejoin frame is announced around decide, and stops again one line after decide.
     - The next output frame has HOLD and LOST (CH_STATUS).
     - written; CH_STATUS passes, model agreement is a listed miss
   * - loss_after_rerun
     - AP-1
     - As above, with the second stop after the re-run at go has claimed the rejoin frame.
     - The output frame is a hold.
     - not written
   * - frame_start_at_decision
     - AP-2
     - Camera 0 at the output rate with its frame start 80 cycles before decide.
     - The frame before it is claimed, and no line is substituted (quiet channels, chase gap).
     - written, passes
   * - phase_at_guard, last_line_of_chased_frame
     - AP-3, BO-6
     - Camera 0 at the output rate parked 200 cycles above S.
     - No SUBSTITUTED line in any frame claimed while written, the last line included (quiet
       channels, chase gap).
     - written as phase_at_guard, passes
   * - jitter_at_band
     - AP-4
     - One line of frame-start jitter around decide with more blanking lines than S.
     - No DROP right after a REPEAT and no REPEAT right after a DROP.
     - not written
   * - rejoin_before_go, rejoin_lost_flag, claim_refused
     - AP-6, BO-7, PR-3
     - See the findings.
     - See the findings.
     - not written
   * - provisional_end_lost, provisional_first_line_lost
     - PR-1, PR-2
     - Existing cases: a rejoin without line numbers in mid-frame, with the first blanking line's
       codes or the first line's SAV lost.
     - The hold claim follows the provisional frame. RTL assertion: no status names a provisional
       frame complete before the table.
     - in ci.list, pass; no case aims a claim at the window of PR-1

Running the models
------------------

``scripts/run_models.sh`` generates, compiles and runs every model in ``formal/murphi/`` under
``build/murphi/`` (or the folder named by ``MODEL_BUILD``) with a limit of 300 s each and prints
the state counts. It fails on a missing tool, a generation or compile error, any error the checker
reports (invariant, assertion, deadlock, liveness), a time-out, or a log without a result line.
``MODEL_TIME_LIMIT`` may lower the limit but not raise it.

``scripts/run_models.sh --self-test`` builds each broken copy from a patch in
``tests/cases/murphi/`` and runs it. Each patch names its model and the message the copy must
produce in its first lines, and the self-test fails if a copy passes, fails with another message,
times out, or if its patch no longer applies to the model.
Most copies fail within seconds, and the two that break the band take about 20 s each.

.. list-table:: Planted faults
   :header-rows: 1

   * - Copy
     - Fault
     - Message
   * - buffer_ownership_pick_ignores_claim
     - the writer pick ignores the claim
     - claimed buffer holds the claimed frame
   * - buffer_ownership_substitute_missing_line
     - BO-1, old substitution rule
     - read engine fetches an unwritten line
   * - buffer_ownership_pick_ignores_fetch
     - BO-2, no wait for the fetch
     - fetched line still holds its frame
   * - buffer_ownership_pick_keeps_newest_complete
     - BO-3, old pick rule
     - read engine keeps the writer pick waiting
   * - buffer_ownership_hold_in_order
     - BO-4, no exception for the hold
     - aligner shows an older frame
   * - buffer_ownership_no_stale_limit
     - BO-5, no stale limit
     - sequence distance exceeds the compare window
   * - buffer_ownership_close_at_next_start
     - BO-6, no close at the last line
     - last line of the claimed frame substituted although written
   * - buffer_ownership_lost_clears_at_return
     - BO-7, status at the clock's return
     - cut frame shown as a new frame
   * - buffer_ownership_decide_before_fetch_done
     - decision before the last line fetch
     - go while the previous frame is still being fetched
   * - buffer_ownership_no_recheck_at_go, aligner_pipeline_no_recheck_at_go
     - no re-check at the go point
     - loss seen before the go point but the frame is no hold
   * - aligner_pipeline_recheck_against_decide_flag
     - AP-1, re-check against the lost flag of decide, not of the re-run
     - loss seen before the go point but the frame is no hold
   * - aligner_pipeline_choose_reads_live_status
     - AP-2, the claim names the live W
     - choice breaks the guard
   * - aligner_pipeline_guard_lines_8
     - AP-3, GUARD_LINES 8
     - choice breaks the guard
   * - aligner_pipeline_band_on_s_only
     - AP-4, drop threshold S + BAND
     - repeat right after a drop
   * - aligner_pipeline_seq_before_stamp
     - AP-5, sequence number a cycle before its stamp
     - choice breaks the guard
   * - aligner_pipeline_no_rerun_at_go
     - AP-6, no re-run at go
     - hold kept after a rejoin announced before go
   * - aligner_pipeline_stamp_at_arrival
     - AP-6, no virtual start
     - hold kept after a rejoin announced before go
   * - aligner_pipeline_band_on_both_sides
     - band also on the next frame
     - band delays the next frame
   * - aligner_pipeline_no_band
     - no band
     - repeat right after a drop
   * - aligner_pipeline_refusal_clears_cur
     - a refusal clears the next frame
     - aligner and frame store agree on the shown frame
   * - aligner_pipeline_refusal_unanswered
     - a refused claim gets no answer
     - deadlock
   * - aligner_pipeline_loss_after_go_in_rule_1
     - a loss seen after go and over by decide holds by rule 1, ahead of rules 2 and 3 (the
       earlier rule)
     - hold after a loss after go although a newer frame can be claimed
   * - aligner_pipeline_loss_after_go_not_held
     - a loss seen after go and over by decide never holds
     - frame shown at a loss after go repeated without a hold
   * - aligner_pipeline_loss_flag_kept_at_go
     - the loss flag is not cleared when go is sent
     - loss flag at decide differs from the losses after go
   * - provisional_rejoin_status_before_table
     - PR-1, status at the queue's close
     - claimed frame is never provisional
   * - provisional_rejoin_place_from_last_written
     - PR-2, placement from the last line written
     - line read from another place than its camera line
   * - provisional_rejoin_follow_at_queue_close
     - the hold claim follows at the queue's close
     - claimed frame is never provisional
