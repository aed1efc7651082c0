LMS working copies with four fraction bits
==========================================

With steps of one tap LSB per unit of sample and one level LSB per symbol,
the working copies wandered by several LSBs around their best values, and
clean channels were decided with errors. The detectors now adapt working
copies with four bits below the stored word (16-bit taps, 13-bit levels),
loaded half an LSB up and handed on as the stored-word part. These runs
compare the decision errors of the two arithmetics, and of fixed coefficients
worked out from the channel.

Runs
----

The channels are the testbench's own for each ONU (amplitude 7 to 9 LSB a
level, a precursor and a second postcursor below one LSB). The model-only
figures come from ``tests/map_study.sh`` on the maps of the run record
maps-01 and on the ``workload`` map (48 payloads of 4,097 symbols of ONUs 3, 7
and 131 at the minimum gap in 50G) and the ``rate25`` map (8 of them, ONUs 5
and 133, 25G):

.. code-block:: sh

   tests/legal_maps.py --mode 50 --payloads 48 --dense 8 --out workload50.txt
   tests/legal_maps.py --mode 25 --payloads 8 --dense 8 --onus 5,133 --out rate25.txt
   tests/ideal_coefficients.py 3 7 131 5 133 --noise 1.0 > ideal1.txt
   tests/map_study.sh workload50.txt +noise=1.0 +seed=1 +ideal=ideal1.txt
   tests/map_study.sh -r ae01398 workload50.txt +noise=1.0 +seed=1

The old arithmetic is the model of revision ae01398. An error is a decided
bit that differs from the sent data. "After the first" counts only windows
after the first window of their ONU in their lane, since each lane keeps its
own coefficients of every ONU and starts an ONU from the default row.

Fixed coefficients
------------------

``tests/ideal_coefficients.py`` takes the two outer taps that minimise the
mean square error against the 1+D target with the centre tap and the gain at
their defaults (neither is adapted), over 100,000 symbols of the channel at
the given noise, and sets each level to the mean equalized sample of its pair
of line symbols. At a noise of 1 LSB:

.. list-table::
   :header-rows: 1

   * - ONU
     - taps
     - gain
     - levels
   * - 3
     - -72, 1024, -88
     - 32
     - -29, -1, 0, 28
   * - 7
     - -86, 1024, -75
     - 32
     - -32, 0, -1, 31
   * - 131
     - -42, 1024, -50
     - 32
     - -32, -1, 0, 31
   * - 5
     - -36, 1024, -36
     - 32
     - -32, 0, 0, 31
   * - 133
     - -90, 1024, -87
     - 32
     - -32, 0, -1, 31

The study decides every window of the map again with these rows and no
adaptation, on the same samples.

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - bits
     - whole steps
     - four fraction bits
     - fixed coefficients
   * - ``workload`` map, noise 0, seed 1
     - 196,656
     - 728
     - 0
     - 0
   * - ``workload`` map, noise 1 LSB, seeds 1, 2, 3
     - 196,656 each
     - 296, 258, 274
     - 0, 0, 0
     - 0, 0, 0
   * - ``rate25`` map, noise 1 LSB, seeds 1, 2, 3
     - 32,776 each
     -
     - 0, 0, 0
     - 0, 0, 0
   * - ``workload`` map, noise 2 LSB, seeds 1, 2, 3
     - 196,656 each
     -
     - 0, 0, 0
     - 0, 0, 0
   * - ``workload`` map, noise 3 LSB, seeds 1, 2, 3
     - 196,656, 192,559, 196,656
     - 1,068 (seed 1)
     - 88, 105, 98
     - 84, 91, 92
   * - 300 random 50G maps, noise 0
     - 14.9 million
     - 21,593 (8,649 after the first)
     - 0
     - not run
   * - 300 random 25G maps, noise 0
     - 15.1 million
     - 23,605 (16,069 after the first)
     - 2, both after the first
     - not run

At 3 LSB seed 2 one delimiter was missed, so one payload was not decoded. The
two errors of the 25G maps are single bits in windows of 11 and 12 symbols
(maps 106 and 141, lane 0), whose ONU the lane had decided before in short
windows only. The whole-step figures on the random maps include the windows
that the 13-slot rule lost, so they count fewer bits.

Testbench
---------

``clean50`` (extra bench) sends 18 payloads of 4,097 symbols of ONUs 3, 7 and
131 at the minimum gap in 50G without noise, and fails on any error after the
first window of an ONU in a lane:

.. list-table::
   :header-rows: 1

   * - design
     - result
     - errors
     - after the first
   * - whole steps (RTL and model of ae01398)
     - fail
     - 118 of 73,746
     - 97
   * - four fraction bits (RTL in its present state)
     - pass
     - 0
     - 0

::

   CHECK FAIL cycle 2532: 97 decision errors after the first window of an ONU in a lane (24 first windows)

On both designs the RTL agreed with its model word for word. The ``workload``
run of the main bench reports 0 decision errors against the sent data on the
new design (4,128 words compared), against 336 with whole steps.

Loop latency
------------

The LMS latency test (``make lms-latency``, in the simulator) now follows the
working copies: a run starts them half an LSB above the loaded taps and
levels, applies each update in steps of 1/16, and compares the stored-word
part with the taps and levels in use. On the present RTL it reports

::

   LMS PASS: loop latency 8 cycles to taps and levels over 100 runs on 32 detectors, limit 9

with 5,065 tap changes and 358 level changes seen. On the RTL of ae01398,
whose steps are whole LSBs, the same test fails (``0 latencies explain the
taps and 0 the levels``).

Not checked
-----------

The fixed coefficients were not searched for the best row, so they are a
reference and not a bound. The random maps were decided with noise 0 only.
