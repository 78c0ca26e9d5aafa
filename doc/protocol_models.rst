.. ============================================================================
.. protocol_models.rst  Murphi models of the tag life cycle
.. ============================================================================

============================
Heimaey-CIDR protocol models
============================

1 Models
========

The tag life cycle and the credit loops of the unit are checked by two
explicit-state models in Murphi, written before the RTL of the units they
describe. Both are checked with Rumur (Debian package ``rumur``, version
2025.02.02), which turns a model into a C checker that explores every
reachable state. ``formal/run_models.sh`` generates, compiles and runs
both checkers and fails on an error, a deadlock, a failed liveness
property, a time-out of 300 s or a missing tool. ``make model`` calls it
outside CI. Build products go to ``build/model/``.

The two models are listed below.

.. table:: Models

   ==================  =========================================================  ==============
   Model               Holds                                                      Timing
   ==================  =========================================================  ==============
   ``cidr_messages``   devices, buffer regions, both crossbar planes, one         one message a
                       partition with both halves, its host, release merge,       rule, any order
                       reset with drain window and traffic enable, BIST entry,
                       the register slave and bring-up software
   ``cidr_pipeline``   one half of a partition cycle by cycle: free-tag FIFO,     one rule a
                       remap write and read, outstanding bitmap, response         clock cycle
                       stages, and the top's response plane and release queue
                       of that half
   ==================  =========================================================  ==============

The sizes are the smallest at which requests collide: two devices share a
partition lane and a half's tags, and responses of one half meet at the
devices. Each model runs in well under five minutes (section 5).

2 Message model
===============

2.1 Contents
------------

Every transfer between units is one rule, and the rules fire in any order,
so every interleaving of the units is explored. A message that its
receiver does not expect in its present state stops the check. The parts
of the model are listed below.

.. table:: Message model contents

   ========================  ==============================================================
   Part                      Modeled as
   ========================  ==============================================================
   Device port               credits for each lane's host region, one CQID, sends on
                             either lane that holds a credit, clears its credits and
                             drops its requests in flight while ``dev{d}_credit_clear``
                             is high, takes responses at any time (stalls)
   Device ingress            one region a lane, dropping requests in reset, after BIST
                             or while ``dev{d}_credit_clear`` is high, read-out returns
                             credit, first credits through the pending-credit counter
   Request crossbar          two planes, a grant needs a partition lane credit,
                             arbitration free
   Partition, each half      input queue, cache ID map (loaded or not), tag issue from
                             the fresh-tag counter and the free list, outstanding bit,
                             remap entry, lane rule, test and clear, double-bit error
   Host                      takes requests, answers in any order, WritePull before
                             the final response, repeats a final response on either
                             lane, copies an answer onto the other half's lane, answers
                             pre-reset requests late
   Response crossbar         a VOQ entry for each device in each plane, a grant needs
                             a response credit, the VOQ head stands for the device
                             output register
   Release merge             a queue for each half, one release at a time
   Reset                     asserted at any time, clears the unit, opens the drain
                             window, restarts software bring-up
   BIST entry                sets the sticky flag, puts March data (zeros) into the
                             free lists, remap entries and buffered requests
   Register slave, software  loads the map, then sets ``CTRL.TRAFFIC_EN``, reads the BIST
                             status after BIST, transfers taken in reset end with ERROR
   ========================  ==============================================================

2.2 Sizes
---------

The sizes of the message model are listed below.

.. table:: Message model sizes

   =================================  =====  =========
   Parameter                          Model  Unit
   =================================  =====  =========
   Devices                            2      4
   Hosts (partitions)                 1      4
   Lanes (planes, halves)             2      2
   Tags a half                        2      256
   CQIDs in flight a device           1      4,096
   Region depth (credits)             1      32
   Partition input queue              1      8
   VOQ entries a device and source    1      4
   Resets, BIST entries a run         1, 1   any
   Host faults or double errors       1      any
   =================================  =====  =========

A run holds at most one reset. BIST can start only while that reset is
still to come, because the system resets the unit after reading the BIST
status.

3 Pipeline model
================

3.1 Contents
------------

The pipeline model holds half 0 of one partition. Half 1 runs the same
logic and meets half 0 only at the free-tag SRAM, whose ports it owns in
odd cycles, so the model keeps the cycle parity and gives half 0 both ports
in even cycles. One rule is one clock cycle. Its inputs are the
environment's choices for that cycle: whether a request is offered, the
host's answer, a double-bit error on the response at correction, and which
device lanes take their output register. Everything else follows from the
registers, with the stalls of the specification (no free tag, no response
credit, stage 0 full) and its one bypass (pops from push staging).

The steps of a cycle are evaluated in the order below, so a stage can move
into a stage that empties in the same cycle. The free-list steps use the
counts from the start of the cycle.

.. table:: One cycle of the pipeline model

   =====  ========================================================================
   Step   Action
   =====  ========================================================================
   1      device lanes take their output registers, a final response pushes its
          tag into the release queue after the queue has given its head
   2      VOQ entries move to free output registers, credits return next cycle
   3      stage 2: correction and restore, a double-bit error drops the response
          and frees a final response's tag, otherwise the response enters its
          VOQ with a credit or waits
   4      stage 1 to stage 2: bank read
   5      stage 0 to stage 1: drain window, lane rule, test and clear
   6      host response into stage 0
   7      host takes the stamped request, tag pop and remap write
   8      write port (even cycles): the oldest full word of push staging
   9      read port (even cycles): prefetch when pop staging has room
   10     pushes: the release, then the tag freed by a double-bit error
   =====  ========================================================================

Responses of tag ``t`` go to device ``t`` mod 2, so the four tags spread
over both devices. A run holds at most one of these events: a non-final
response, a repeated final response, an arrival from the other half's
lane, or a double-bit error on a final response. A double-bit error on the
non-final response costs no event. A run holds at most one reset.

3.2 Sizes
---------

The sizes of the pipeline model are listed below. The release queue has
the specification's depth rule, the VOQ entries of the source plus the
device output registers.

.. table:: Pipeline model sizes

   ===============================  =====  =====
   Parameter                        Model  Unit
   ===============================  =====  =====
   Tags a half                      4      256
   Tags a free-list word            2      8
   SRAM words a half                2      32
   Push staging, pop staging        2, 2   2, 2
   Devices                          2      4
   VOQ entries a device             1      4
   Release queue                    4      20
   ===============================  =====  =====

4 Properties
============

The properties checked are listed below. An assertion or invariant stops
the check at the first state that breaks it, a liveness property is
checked over the whole state graph after it has been explored, and Rumur
also reports a deadlock, a state from which no rule leads to another
state.

.. list-table:: Properties
   :header-rows: 1
   :widths: 12 60 28

   * - Property
     - Statement
     - Models
   * - Ownership
     - Every tag is counted exactly once: in the free list, as an
       outstanding bit, or as a final response on its way from test and
       clear back to the free list. No tag is freed twice or issued while
       the host holds it.
     - both
   * - Data
     - A delivered response carries its own request's CQID and device. A
       repeated, wrong-lane or pre-reset response is never delivered, and no
       response reads a freed remap entry.
     - both
   * - Order
     - A popped tag is the oldest free tag of its half.
     - both (the message model's free list is one queue)
   * - Reuse
     - A tag returns to the free list only after its final response has
       left the unit.
     - both
   * - Credits
     - Request and response credits match their queues, and device credits
       match the free entries of their regions.
     - both (the pipeline model has response credits only)
   * - Overflow
     - No region, input queue, VOQ, release queue, push or pop staging or
       SRAM queue is written when full.
     - both, for the parts each holds
   * - Bring-up
     - Traffic is enabled only with a loaded cache ID map, and no request
       meets an empty map.
     - messages
   * - Liveness
     - From every state every request can complete (messages), or every tag
       can return to the free list (pipeline), across a reset in
       mid-traffic and, in the message model, BIST entry.
     - both

5 Results
=========

Both models pass. The figures below were measured with
``formal/run_models.sh`` (8 checker threads on a 15-core machine,
``--pack-state off``). Exploring takes about 20 s in each model, and the
rest of the time goes to the liveness property. Repeated runs, with other
jobs on the machine, took up to 11 s longer.

.. table:: Measured runs

   ==================  ==========  ===========  ========
   Model               States      Rules fired  Time
   ==================  ==========  ===========  ========
   ``cidr_messages``   3,220,922   12,739,714   79 s
   ``cidr_pipeline``   638,936     4,202,408    131 s
   ==================  ==========  ===========  ========

The pipeline model was also run once by hand with five tags and three SRAM
words a half, without the liveness property, so that the half holds more
tags than its release queue. It explored 10,303,104 states in 392 s with
no error. The same run with a release queue of three entries, one fewer
than the depth rule gives, also passed (383 s), so at this size the rule
leaves one entry of margin.

6 Decisions
===========

The models follow sections 2, 5, 6 and 8 of the specification. The rules
below were not stated there and had to be decided to write the models.
Each holds in both models where it applies.

#. A word read from the free-tag SRAM counts as queued until it lands in
   pop staging. Pops come from push staging only when the half's SRAM
   queue and pop staging are empty and no read is in flight. Otherwise a
   newer tag from push staging overtakes the word in flight (section 8,
   ``bypass_read``).
#. A read in a half's slot is issued when pop staging has room for the
   word beside any word in flight. The word can be popped two cycles after
   the slot.
#. When a pop from push staging and the half's write slot fall in one
   cycle, the pop takes the oldest tag and the write takes the next full
   word, if one is left.
#. A response that fails the drain, lane or outstanding test is dropped in
   cycle 1 even while the stage after it is stalled. A response that passes
   clears the bit in the cycle in which it moves into the next stage.
#. The release queue gives its head before it takes the pushes of the same
   cycle, so a release pushed in a cycle leaves no earlier than the next
   cycle. Pushes of one cycle enter in device order.
#. A repeated final response is dropped when it reaches test and clear
   before its tag is issued again. The fastest reissue, after a double-bit
   error on the final response, sets the bit again three cycles after the
   original's test, so a repeat that reaches the pins within three cycles
   of the original is always dropped. A later repeat after reissue cannot
   be told from a response to the new request, and a repeated WritePull is
   delivered twice. Hosts must not send either.
#. A final response dropped for a double-bit error is lost to its device,
   as a request is lost across a reset. The device recovers it by its own
   time-out.
#. A device treats the rise of ``dev{d}_credit_clear`` as the loss of every
   request it has in the unit, and the drain window is longer than a device
   needs to clear its credits. A request sent with a stale credit before
   the device clears them arrives while the signal is high and is dropped.
#. Software repeats its whole bring-up (cache ID map, then
   ``CTRL.TRAFFIC_EN``) after a reset of the unit, including after a
   transfer that ended with ERROR.

7 Cases settled
===============

7.1 Release queue depth (S1)
----------------------------

With the depth rule, a queue cannot overflow in either model, and the
argument of section 6.4 covers the unit's 20 entries. At the model's size
(two devices, one VOQ entry each, four tags) a queue sized for the device
output registers alone overflows in the second cycle of a burst, when both
devices take a response in two cycles running. The four tags of the half
cannot overfill the model's queue of four by their number alone, so the
five-tag run of section 5 checks the depth rule where the queue could
overflow.

7.2 Double-bit error on a non-final response (S2)
-------------------------------------------------

Freeing the tag on the WritePull's double-bit error puts a tag that the
host still holds into the free list, and the ownership invariant fails in
the cycle of the error. With the chosen rule the tag stays outstanding, its
final response releases it once, and both models pass.

7.3 Credits before the cache ID map (S3)
----------------------------------------

Returning the first credits when the drain window ends, without
``CTRL.TRAFFIC_EN``, lets the first request reach a partition whose map is
still empty. With the enable the first request always finds the map.

7.4 Register bus during BIST (S4)
---------------------------------

If the slave waited while the sticky flag is set, the status read would
never end. The system resets the unit only after reading the results, so
the whole system stops, which Rumur reports as a deadlock two steps after
BIST starts. With the slave open during BIST the read ends and the reset
follows.

7.5 Transfer caught by reset (S5)
---------------------------------

The message model holds the slave at the level of transfers: a transfer
taken in reset, or still open when reset is asserted, ends with ERROR and
writes nothing. Applying a caught write of ``CTRL.TRAFFIC_EN`` after the
reset enables traffic with an empty map. The cycle timing of the bus in
reset (``ahb_hready`` sampling, the two-cycle ERROR, the capture register
without reset) is outside both models and is left to the bench.

8 Counterexamples
=================

Each change below was made in a copy of a model outside the source tree,
and the checker failed as listed. Steps count the rules in the trace that
Rumur printed, which in the pipeline model are clock cycles apart from the
reset. With several threads the trace can differ a little from run to
run.

.. table:: Planted changes

   =================  ========  ===========================================  ===================================  =====
   Name               Model     Change                                       Checker's verdict                    Steps
   =================  ========  ===========================================  ===================================  =====
   ``release_depth``  pipeline  release queue of 2 (output registers only)   release queue overflow               11
   ``nonfinal_free``  pipeline  double error frees a non-final's tag         ownership invariant                  7
   ``one_push``       pipeline  one push a cycle, the internal free is lost  ownership invariant                  10
   ``one_push_word``  pipeline  one word of push staging                     push staging overflow                12
   ``bypass_read``    pipeline  pop from push staging with a read in flight  popped tag is not the oldest         16
   ``split_clear``    pipeline  bit tested in cycle 1, cleared in cycle 2    repeated response passed the test    6
   ``no_drain``       pipeline  no drain window                              tag held by two requests             5
   ``no_enable``      messages  first credits without ``CTRL.TRAFFIC_EN``    request meets an empty map           5
   ``ahb_sticky``     messages  slave waits while the sticky flag is set     deadlock                             2
   ``caught_write``   messages  caught write applied after reset             traffic enabled with empty map       6
   ``keep_credits``   messages  device keeps its credits across reset        device credits exceed free entries   16
   ``no_drain``       messages  no drain window                              tag held by two requests             22
   ``no_lane_rule``   messages  lane of a response not checked               wrong-lane copy delivered            15
   ``no_sticky``      messages  BIST without the sticky flag                 response reads an overwritten entry  12
   =================  ========  ===========================================  ===================================  =====

9 Bench cases
=============

Each counterexample becomes a directed case of the bench, in the run named
in the second column. The expected outcome is the correct design's, and the
last column names the planted change of section 8 that the case would
catch.

.. list-table:: Directed bench cases
   :header-rows: 1
   :widths: 15 10 31 31 13

   * - Case
     - Run
     - Stimulus
     - Expected outcome
     - Change
   * - ``release_burst``
     - ``contention``
     - Stall all four device lanes of plane 0 until one partition's half 0
       has 16 final responses in its VOQs and 4 in the device output
       registers, then raise all four device readies together and hold
       them.
     - The queue takes four releases a cycle for five cycles and gives
       one a cycle. All 20 tags return, none twice, and the half's free
       and outstanding counts add up to 256 once the burst is over.
     - ``release_depth``
   * - ``nonfinal_double_error``
     - ``nonfinal``
     - Arm a double-bit error for the next remap write of a half, issue a
       write there, answer it with a WritePull and later a GO.
     - The WritePull is dropped, counted and raises an event, and its tag
       stays outstanding. The GO is dropped, counted and raises an event,
       and the tag is freed once. The tag is not issued while the host owes
       the GO.
     - ``nonfinal_free``
   * - ``double_error_with_release``
     - ``errors``
     - Keep one half's releases coming every cycle and inject a double-bit
       error into a final response of that half, so its tag is freed in a
       cycle with a release.
     - Both tags are pushed in that cycle, the release first, and free plus
       outstanding plus in-flight tags stay at 256.
     - ``one_push``
   * - ``credits_wait_for_enable``
     - ``reset``
     - Reset the unit alone in mid-traffic. Load the cache ID maps only
       after the drain window, then set ``CTRL.TRAFFIC_EN``.
     - ``dev{d}_credit_clear`` stays high and no credit pulse appears until
       ``CTRL.TRAFFIC_EN`` is 1. The first request after it is mapped and
       completes, and no request is dropped as unmapped.
     - ``no_enable``
   * - ``bus_during_bist``
     - ``bist``
     - Start BIST over the TAP with traffic in flight. Read ``STATUS`` and
       ``BIST_FAIL`` over AHB-Lite during and after the run, then assert
       ``rst_n`` and send traffic.
     - Every read ends OKAY. From the flag's rise to the reset no credit is
       returned and host request valids, host response readies and device
       response valids are low. Traffic completes after the reset.
     - ``ahb_sticky``
   * - ``write_caught_by_reset``
     - ``reset``
     - Write ``CTRL.TRAFFIC_EN`` = 1 with its address phase in the last
       cycle before the unit enters reset, and again with the address phase
       during reset.
     - Each write ends with the two-cycle ERROR after reset,
       ``CTRL.TRAFFIC_EN`` reads 0 and no credit appears until software has
       loaded the maps and written it again.
     - ``caught_write``
   * - ``credit_clear``
     - ``reset``
     - Devices hold credits of several regions when ``rst_n`` pulses. One
       device keeps sending with its old credits until it sees
       ``dev{d}_credit_clear``.
     - Requests that arrive while the signal is high are dropped and
       counted in ``OVERFLOW_COUNT``. After the first pulse each region's
       device credits, pending credits and buffered entries add up to 32,
       and no region is written when full.
     - ``keep_credits``
   * - ``late_response``
     - ``reset``
     - Hosts keep tags across ``rst_n``, among them tag 0 of a half, and
       answer them late within 1000 cycles. After the window new requests
       take tag 0 again.
     - Every late response is dropped and counted without an event. Tag 0
       is issued again only after the window, and no response to a
       pre-reset request reaches a device.
     - ``no_drain``
   * - ``wrong_lane_same_index``
     - ``errors``
     - With tags 5 and 261 (the same index in both halves) outstanding, the
       host returns tag 5's response on lane 1, and later on lane 0.
     - The lane 1 copy is dropped, counted and raises an event, and tag
       261 stays outstanding. The lane 0 response is delivered.
     - ``no_lane_rule``
   * - ``repeat_next_cycle``
     - ``errors``
     - Return a final response for tag 5 on lane 0, again on lane 0 in the
       next cycle, and once more on lane 1 in the first cycle.
     - One delivery and one release. Both repeats are dropped and counted.
     - ``split_clear``
   * - ``free_order_read_in_flight``
     - ``random``
     - Bring a half to an empty pop staging with one word in the SRAM queue
       and a newer freed tag in push staging, and offer a request every
       cycle from the read slot on.
     - The two tags of the word are issued before the tag in push staging,
       and issue order equals the order in which tags were freed.
     - ``bypass_read``
   * - ``push_word_slot``
     - ``errors``
     - Release into one half every cycle so that a full push word waits
       for the half's write slot while more releases arrive.
     - No tag is lost, and free plus outstanding plus in-flight tags stay
       at 256.
     - ``one_push_word``
   * - ``bist_then_traffic``
     - ``bist``
     - After a BIST run and before any reset, present a host response to a
       tag issued before the run, and give device ports old credits.
     - The host response is not taken, device requests are dropped and
       counted, and nothing reaches a device until the reset.
     - ``no_sticky``

10 Left out
===========

The message model leaves out more than one partition, so the crossbars'
allocation between partitions, oldest-first and round-robin order are not
modeled and any grant order is explored. Each device has one CQID, so a
device never uses both lanes at once. Regions, input queues and VOQs hold
one entry, the host takes a stamped request at once, the device output
register is merged into the VOQ head and read-out credits return straight
to the device. A run holds one reset, one BIST entry and one host fault or
double-bit error. The cache ID map is one bit (loaded or not), single-bit
errors and the error counters are not modeled, and the length of the drain
window is replaced by the rule that it ends only after the host has
answered every pre-reset request.

The pipeline model leaves out half 1, the request input queue and map
lookup (a request is offered or not in each cycle), the host's request
ready (always high) and the skid entry behind the registered host response
ready (stage 0 takes a response in any cycle in which it empties). The
partition's ``xrsp`` register and the top's strip register are merged into
the VOQ, and a credit returns one cycle after its entry leaves the VOQ. BIST
is left to the message model. Because two-tag words cannot absorb two pushes
in every cycle (a word every second cycle writes only one tag a cycle), a
run holds one double-bit free. At the unit's eight-tag words, push staging
holds at most 11 of its 16 tags with two pushes in every cycle, so that
case is sized by count and not by the model.
