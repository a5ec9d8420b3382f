============
Flow runs
============

Table 1 lists the runs that decided something. Each has a record beside this file. Timing is at the slow corner; before the clock tree, clocks are ideal.

.. table:: Table 1. Runs

   =====  ====================  ===========  ===========  ==========  ============  ==========  =====  ============
   Run    Stage reached         WNS (ns)     TNS (ns)     Hold (ns)   Overflow      DRC count   LANES  Area (mm2)
   =====  ====================  ===========  ===========  ==========  ============  ==========  =====  ============
   r01    synthesis             -1.32        -149         n/r         n/r           n/r         3      3.18 (cells)
   r02    placement             -6.44        -4,964       n/r         305           n/r         4      6.73 (die)
   r03    placement             -2.22        -409         -0.69       n/r           n/r         3      6.73 (die)
   r05    bench and mutants     n/a          n/a          n/a         n/a           n/a         3      n/a
   r06    placement             +0.47        0            -0.71       402           n/r         3      5.46 (die)
   =====  ====================  ===========  ===========  ==========  ============  ==========  =====  ============

n/r marks a figure the run did not record and n/a one that does not apply. WNS and TNS are by the constraints alone (run r06 reads -0.55 ns under the router's sign-off aim). No run has reached the clock tree or routing yet, so no DRC count exists.
