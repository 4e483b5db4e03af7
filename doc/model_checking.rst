Model checking
==============

The link credit protocol and the word switch's multicast pipeline were checked
with Murphi models before their RTL was written. Both models are cycle based.
The main rule of each model is one ``clk`` cycle, and every register takes its
next value from the values at the start of the cycle. Any choice made by the
environment (a sender, a neighbour returning credit, the quads, the core reset
or a route write) is free in every cycle. The models are
``model/murphi/link_credit.m`` and ``model/murphi/word_switch.m``. The rules
they check come from the interface specification, sections Links, Switches,
Sleep and wake, and Resets.

Running the models
------------------

You run the models with ``make model`` from the top of the repository. The
target is not part of CI. It needs the Debian package ``rumur``. For each
configuration the target generates a verifier with ``rumur --threads 4
--pack-state off --deadlock-detection off``, compiles it with ``cc -O2 -mcx16``,
and runs it with a limit of 300 s. Everything it writes goes to
``build/model/``, with a ``.log`` file for each configuration that holds the
counterexample trace if there is one. The run ends with a line ``N passed, N
failed``, and the target fails if any configuration fails, runs past the limit
or cannot be built.

A configuration is either the specified design, which must pass, or a fault that
the models must find. A fault is made by editing one constant or one line of a
model's copy in ``build/model/``, and it counts as passed only when the verifier
stops on the named property. An edit that matches nothing fails the run.

Rumur's own deadlock test is off because the clock-cycle rule is always enabled,
so every state has a successor. Progress is checked by the properties listed
with each model.

The following results were measured with 4 threads. The whole target takes
about 2.5 minutes, most of it in the word switch runs.

=================================  ===========================================  =======  ========
Configuration                      Design or fault                              States   Time (s)
=================================  ===========================================  =======  ========
link_credit                        Specified design, ``LINK_DEPTH`` 2           250      < 1
link_credit_depth4                 Specified design, ``LINK_DEPTH`` 4           711      < 1
link_credit_masked_credit          Credit register gated, masked by the         253      < 1
                                   enable register delayed once
link_credit_reset_skew1            Receiver leaves reset one cycle late         252      < 1
link_credit_gated_credit           Credit register gated, not masked            163      < 1
link_credit_pop_ignores_gate       Pop not qualified by ``gate_en``             21       < 1
link_credit_reset_skew2            Receiver leaves reset two cycles late        5        < 1
link_credit_wait4                  Wait bound cut from 5 to 4                   42       < 1
link_credit_no_wake                ``pm_wake_req`` never raised                 39       < 1
link_credit_stuck_pointer          Read pointer not advanced on a pop           59       < 1
link_credit_frozen_credit          Gated credit register, conservation          163      < 1
                                   invariant removed
link_credit_double_credit          Credit returned on arrival and on pop,       39       < 1
                                   conservation invariant removed
link_credit_sleep_while_running    ``pm_sleep_req`` always 1                    87       < 1
word_switch                        Specified design                             273,477  39
word_switch_no_taken_bits          No taken bits                                37,839   1
word_switch_stale_taken            Route write keeps the taken bit              425,226  31
word_switch_stall_all              A waiting multicast stalls every output      80,871   5
word_switch_pop_unselected         An input with no selecting output pops       110      < 1
word_switch_pop_needs_take         A head leaves only in a cycle with a take    138,202  8
=================================  ===========================================  =======  ========

For a fault, the state count is the number explored before the error was found,
which varies from run to run because the verifier runs 4 threads.

Link credit model
-----------------

The model holds one link into a cluster. The sending end has its credit counter
and output register, and the receiving end has its buffer of ``LINK_DEPTH``
entries and its credit-return register, all on the free-running branch. A
consumer in the gated domain reads the buffer. It stands for whichever gated
logic pops a free-running buffer (the routing of a byte switch, the DMA engine
behind the loader port, or the quads reading the C output). The consumer is
either executing or done. While executing it reads, skips or executes a sleep
instruction in each cycle, and when done it restarts as soon as its buffer holds
a word. The cluster registers ``pm_sleep_req`` (consumer done), ``pm_idle``
(buffer empty) and ``pm_wake_req`` (buffer not empty). The sleep controller
drives ``pm_clk_en``, and the enable register ``gate_en`` next to the root gate
decides whether the closing edge of a cycle reaches the gated registers. A pop
decided by the consumer takes effect only in a cycle in which ``gate_en`` is 1.
The core reset can hit in any cycle and returns both ends and the controller to
their reset state together.

Words carry a sequence number modulo ``LINK_DEPTH + 1``, and a scoreboard holds
the next expected number and the count of words sent and not yet read. Empty
buffer entries and the link data while ``valid`` is 0 are undefined, so that
they do not split states. The model runs at ``LINK_DEPTH`` 2, the smallest depth
at which a word lands while another is read and a credit returns in a sending
cycle, and again at the specified 4.

========================================================  =========  ==========================================
Property                                                  Kind       Meaning
========================================================  =========  ==========================================
credits conserved                                         Invariant  Counter, word on the link, buffered
                                                                     words and credit on the link add up to
                                                                     ``LINK_DEPTH``
no word lost or duplicated                                Invariant  Words sent and not read equal the words
                                                                     on the link and in the buffer
word read in order                                        Assertion  Every word read is the next one sent
word arrives at a free entry                              Assertion  No word reaches a full buffer
credit returns to a counter below ``LINK_DEPTH``          Assertion  No credit reaches a full counter
word consumed within ``MAX_WAIT`` willing cycles          Assertion  A sent word is read within 5 cycles in
                                                                     which the consumer does not refuse it
evaluation never frozen without a wake pending            Invariant  The gate never stays closed on an
                                                                     executing consumer with nothing to wake it
========================================================  =========  ==========================================

A cycle in which the executing consumer skips or goes done is a refusal and
restarts the wait count. Every other cycle with a word outstanding counts, so
the wait bound covers a closed gate, a pending wake and a done consumer. Three
cover properties show that a pop is decided behind a closed gate, that a word
lands while the gate is closed, and that a credit returns in a sending cycle.

The model leaves out the following:

* The clock gate of the sending cluster. A push from gated logic into a
  free-running output register follows the same rule as the pop but is not
  modelled.
* The word switch between a mesh link and the C output, and the byte switch
  routing. The consumer pops the link buffer directly.
* ``HALT`` and ``START``. The consumer leaves reset done, as if started, so that
  a word always has a reader.
* More than one buffer raising ``pm_wake_req``, and more than one link.
* Skew between the two ends when reset is asserted. Reset is applied to both
  ends in one step, because each end clears its own state and neither accepts a
  word while in reset.

Word switch model
-----------------

The model holds three inputs and three outputs with ``LINK_DEPTH`` 2. Outputs 0
and 1 are links with a credit counter each, and output 2 is the C output with
``LINK_DEPTH`` entries. This is the smallest switch in which a multicast meets a
busy output while an unrelated input forwards to a third output. The tables are
those of the RTL: the route of each output (none or one input), the taken bit of
each output, the input buffers, the credit counters and the occupancy of the C
output.

In every cycle each output with room takes the head of the input it selects,
unless its taken bit is set. A link output has room when its counter is above
zero, and the C output when it holds fewer than ``LINK_DEPTH`` entries, both
judged from the registers at the start of the cycle. The head leaves its buffer
in the cycle in which every output that selects it has taken it, and the taken
bits of those outputs clear. A route write can happen in any cycle, with or
without traffic on the inputs it touches, and is used from the next cycle on.
There are no other stalls and no bypasses.

The environment may put an entry into any input whose buffer is not full at the
start of the cycle, return a credit on a link that owes one, and read the C
output whenever it holds an entry. This allows every timing that the four-cycle
credit loop allows and more, so no real behaviour is missed.

Entries of each input carry a one-bit sequence number, and each output keeps the
number it expects next. A duplicate or a skipped entry shows at once, because
neighbouring entries differ. After each cycle the numbers of each input are
renumbered so that its head (or its next entry) is 0. This gives an equivalent
state and cuts the state count by 8. An output moved onto an input that holds
entries may or may not get the head of that moment, so its expected number is
undefined until the first entry it takes. Outputs without a route also have an
undefined expected number.

=====================================================  =========  ==============================================
Property                                               Kind       Meaning
=====================================================  =========  ==============================================
entry delivered once and in order                      Assertion  Every entry an output takes is the next one
                                                                  of its input for that output
head leaves after every selecting output took it       Assertion  No head leaves before each selecting output
                                                                  has taken it
an input that no output selects keeps its entries      Assertion  An unrouted input never pops
output with room takes its waiting head                Assertion  No output with room skips a head that it has
                                                                  not taken, whatever the other inputs do
head taken by every selecting output has left          Assertion  At the end of a cycle no head waits that
                                                                  every selecting output has taken
=====================================================  =========  ==============================================

The last two properties together rule out deadlock. When every output gets room
again eventually, each output takes its waiting head in the first cycle in which
it has room, and the head leaves in the cycle in which the last selecting output
takes it. Three cover properties show a multicast head waiting for a busy
output, another input forwarding while that multicast waits, and one head taken
by all three outputs in one cycle.

The model leaves out the following:

* The quads. The C output is read and the inputs are filled by the environment,
  so a loop from the C output through the quads back into the C input is not
  checked.
* Two quads sending on the C input in one cycle.
* The byte switches, which follow the same rules with Q in place of C.
* The fourth and fifth inputs and outputs, and the route values 6 and 7.
* The DMA path that carries a ``WCFG`` write, and the clock gate.
* Data other than the sequence numbers.

Findings and decisions
----------------------

Each item below gives the rule that the modelling showed or forced, the
counterexample in cycles, and the testbench test that it becomes. In the tables,
a cycle lists the values that the registers hold during it.

A credit register in the gated domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit-return register clocked by the gated clock freezes at 1 when the
consumer pops on the last gated edge before the gate closes. The sender counts
the credit once, then again on the next edge, because the register still shows
it. A single missed edge is enough, and the sender's counter passes
``LINK_DEPTH`` (link_credit_gated_credit).
Masking the register with ``gate_en`` delayed by one register is safe
(link_credit_masked_credit), and so is the rule of the specification, which
keeps every credit-return register on the free-running branch.

The test ends a sleep entry with a read on the last gated edge, then checks that
the credit pulse lasts one cycle and that the sender's counter is exactly
``LINK_DEPTH`` once the link is empty.

A pop decided while the gate closes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller acts on a ``pm_sleep_req`` that is one cycle old, so the consumer
can restart on the last edge before the gate closes and decide a read in a cycle
whose closing edge it never gets. If the buffer pops on that decision alone, the
word leaves the buffer and never reaches the consumer
(link_credit_pop_ignores_gate).

=====  =====================================================================
Cycle  Event
=====  =====================================================================
1      Word 0 on the link. ``pm_sleep_req`` and ``pm_idle`` are 1 (consumer
       done, buffer empty), so the controller drops ``pm_clk_en``.
2      Word 0 in the buffer, ``pm_clk_en`` is 0. The consumer restarts on the
       closing edge of this cycle, the last one that reaches it.
3      Consumer executing, ``gate_en`` is 0, ``pm_wake_req`` is 1. The
       consumer decides to read word 0.
4      Faulty design: word 0 has left the buffer without reaching the
       consumer.
=====  =====================================================================

In the specified design the read waits for ``gate_en``. ``pm_clk_en`` is 1
again in cycle 4 and ``gate_en`` in cycle 5, when the consumer reads word 0. The
gated domain misses the closing edges of cycles 3 and 4. The same sequence shows why the gate never closes on an executing
consumer with nothing to wake it. A restart needs a buffered word, and that word
raises ``pm_wake_req``. A ``pm_sleep_req`` that ignores whether the quads are
done breaks this (link_credit_sleep_while_running). The gate then closes on a
running evaluation with an empty buffer, and the evaluation waits for the next
word from outside.

The test sends one word so that it lands in the cycle in which the controller
drops ``pm_clk_en``, and checks that it is read exactly once after the wake and
that ``pm_clk_en`` is low for two cycles only.

Wake latency
~~~~~~~~~~~~

A word that lands in the buffer of a sleeping cluster is read in the fourth
cycle after it lands, if the consumer is willing. Counted from the cycle in
which the word is on the link, the consumer reads it in the sixth cycle, so the
wait bound of 5 cycles is exact (link_credit_wait4).

=====  =====================================================================
Cycle  Event
=====  =====================================================================
1      Consumer done, buffer empty, ``pm_sleep_req`` and ``pm_idle`` are 1.
       The sender decides to send word 0.
2      Word 0 on the link, ``pm_clk_en`` is 0
3      Word 0 in the buffer, ``gate_en`` is 0
4      ``pm_wake_req`` is 1
5      ``pm_clk_en`` is 1
6      ``gate_en`` is 1, and the consumer restarts on the closing edge
7      Consumer reads word 0
=====  =====================================================================

Without ``pm_wake_req`` the word is never read (link_credit_no_wake), which is
the failure of bytes sent into a sleeping cluster. The test sends one word into
a sleeping cluster and checks that the cluster wakes and reads it. Its deadline
must add the cycles that the real path spends between the link buffer and the
consumer.

Reset release between the two ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification states that both ends of every link leave reset in the same
cycle. The model shows that one cycle of skew is also safe
(link_credit_reset_skew1). The sending end holds ``valid`` low while in reset,
so a word sent in its first cycle reaches the receiver in the receiver's first
cycle. Two cycles of skew lose that word and its credit for good
(link_credit_reset_skew2). The sender sends in its first cycle, and the word
reaches a receiver that is still in reset and drops it. The sender's counter
then stays one below ``LINK_DEPTH`` with the link empty.

This matters for the loader port. If the top's own logic takes its reset from
the top's distribution register, the loader leaves reset one cycle before the
clusters, which register that reset once more. This is within the safe skew,
and the reset path must not gain a further register on either side. The
test sends a loader word in the first cycle after the top leaves reset and
checks that it is accepted and that the loader's counter returns to
``LINK_DEPTH``.

An input that no output selects
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The head leaves when every output that selects it has taken it. Computed as an
AND over the selecting outputs, that condition is true for an input that no
output selects, and the input drops its entries (word_switch_pop_unselected).
In the trace, link 0 is routed from input 1, a word arrives at input 2, and it
leaves in the next cycle. The specification requires it to stay, so the pop
must also require at least one selecting output.

The test sends ``LINK_DEPTH + 1`` words to an unrouted input, checks that none
leaves and that the sender runs out of credit after ``LINK_DEPTH`` words, and
then routes the input and checks that all of them arrive in order.

Multicast with a busy output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without taken bits, an output that has taken a multicast head takes it again in
every cycle while another output waits (word_switch_no_taken_bits). In the
trace, input 2 feeds both links and link 0 runs out of credit. Link 1 takes the
head in one cycle and again in the next. A design that stalls the whole switch
while a multicast waits blocks unrelated inputs (word_switch_stall_all). In
that trace, input 0 feeds link 1 and the C output, and link 0 is routed from
input 1. Link 1 runs out of credit after the C output has taken the head. A word
then arrives at input 1, and link 0 has a credit but forwards nothing.

The test multicasts one input to a link and the C output, withholds the link's
credit, and sends on a second input routed to another link. It checks that the
second input's words pass at full rate, that the C output gets each multicast
word once, and that the link gets them in order once its credit returns.

Route writes and the taken bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows a route to change while the inputs it touches hold
entries. Which output then gets an entry already at the head is undefined, but
no entry may be duplicated or lost on an output that keeps its route. The model
reads this to mean that every entry arriving after the write reaches every
output that selects its input from then on. It forced two decisions that the
specification leaves open.

First, a route write clears the taken bit of the output written. Otherwise an
output moved off a multicast head that it had already taken skips the first
entry of its new input (word_switch_stale_taken).

=====  =====================================================================
Cycle  Event
=====  =====================================================================
1-3    Input 2 feeds the C output and link 0. Words pass and the C output,
       which nobody reads, fills up.
4      Link 0 takes the head of input 2, which stays because the C output is
       full. A route write in this cycle moves link 0 to input 0, which is
       empty.
5      A word arrives at input 0
6      Faulty design: link 0 still shows its head as taken, so the word leaves
       input 0 without reaching link 0
=====  =====================================================================

Second, a head leaves in the first cycle in which every output that selects it
under the routes of that cycle has taken it, even when no output takes anything
in that cycle. A pop that also needs a take in the same cycle keeps the head for
ever once the only output still waiting for it is routed away
(word_switch_pop_needs_take). In the trace, input 0 feeds link 1 and the C
output. The C output takes the head while link 1 has no credit. Link 1's route is
then written to none, and the head never leaves, so the C output gets no further
word from input 0.

The tests follow the two traces. The first checks that the word sent after the
write arrives on link 0. The second checks that the head leaves in the cycle
after the write and that the C output receives the following words in order.

Room without bypass
~~~~~~~~~~~~~~~~~~~

The specification does not say whether a credit arriving in a cycle, or a read of
the C output in that cycle, gives room to an output in the same cycle. The model
judges room from the registers at the start of the cycle, because every link
stage is flop to flop, and all properties hold with that rule. With four credits
a link still carries one word a cycle. The C output, read in every cycle, holds
one entry in steady state and never blocks. The testbench must not expect a
transfer in the cycle in which the credit or the free entry appears.
