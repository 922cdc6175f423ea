script-busy: the mutant check's "Text file busy" in signoff-7
==============================================================

In attempt 2 of signoff-7 the base's whole sign-off lost its mutant check
because the check could not start a bench script that it had written
itself::

    ERROR mutants      0 of 1 items passed, 150 s
            error run: the bench did not start: prlimit: failed to execute
            .../signoff/robinia_xip/mutants/bench0/test=resets.sh: Text file busy

The kernel refuses to execute a file (ETXTBSY) while any process holds it
open for writing. The routed extraction (``signoff run --only parasitics``)
was running beside it under ``make -j2``. We wanted to know who held the
script, and whether our build rules had a part in it.

Build rules
-----------

No rule of ``make signoff`` writes under ``build/signoff/robinia_xip`` or
into a file that the whole run reads while it runs. The rules that write
under ``build/signoff/`` at all are ``bench``, ``bench-full``,
``eco-bench``, ``eco-bench-full`` and the derivative's benches, each with an
``--out`` folder of its own and none of them part of ``make signoff``. The
netlist, DEF, GDS, SRAM LEF copies and views that the configuration names
are prerequisites of ``signoff-run`` and are finished before it starts. The
stamps with FORCE rewrite nothing while their content is unchanged, so the
sub-makes of ``check-routed-netlist``, ``check-eco-netlist``, ``eco-synth``
and ``eco-views`` rebuild none of those files. In our build, a second make
of the netlist, routed netlist, GDS and SRAM LEF copies ran only the
MERGE_ENTRIES stamp and rewrote nothing. Note that ``make -n`` lists a whole
new synthesis there, because it cannot know that the stamp stays as it is.
The ECO's sub-makes were not run. The own checks write under
``build/negative``, ``build/checks``, ``build/eco``, ``build/views/*/work``
and ``build/pnr`` (the routed slack and slew reports), and the extractions
write under ``build/parasitics/base`` and ``build/eco/parasitics/eco``.

Trace
-----

At d676389 we built the layout (3 minutes) and ran
``signoff run signoff/robinia_xip.toml --only lock,design,bench,mutants -j 4
--out build/signoff/robinia_xip-mut`` under
``strace -f -tt -y -e trace=execve,openat,close,clone,clone3,vfork,fork,dup2,dup3,fcntl``.
Beside it, five extractions ran one after the other, each
``--only parasitics -j 4`` in a folder of their own and traced for
``execve`` and ``openat``. The mutant check writes each script once, from
one of its worker threads, and starts it right after (OUT is the run's
folder)::

    26569 05:16:14.738656 openat("OUT/mutants/bench0/test=resets.sh", O_WRONLY|O_CREAT|O_TRUNC|O_CLOEXEC, 0666) = 5
    26569 05:16:14.738776 close(5<OUT/mutants/bench0/test=resets.sh>) = 0
    26569 05:16:14.739284 vfork( <unfinished ...>
    29009 05:16:14.741167 execve("/usr/bin/prlimit", ["prlimit", "--fsize=50000000", "--core=0", ...
    29009 05:16:14.749497 execve("OUT/mutants/bench0/test=resets.sh", [..., "+test=resets", ...

The descriptor is close-on-exec, and the thread that writes the script
closes it before it starts the script. Close-on-exec only acts at the exec,
though. A child that another worker thread forks while the script is open
gets a copy of the descriptor and keeps it until its own exec. In this trace
a child took 0.9 ms from fork to exec in the median, 10 ms at the 99th
percentile and 96 ms at most, while each script was started 3 to 16 ms after
its close. A child forked inside the write window can therefore still hold
the script when prlimit executes it, and prlimit then fails as above. The
checks of a run also run side by side as threads of one process (design,
bench and mutants all started within the run's first two seconds). A whole
run, with checks of every kind and no thread count from make, has many more
threads starting tools than this one, beside whatever make runs next to it.

None of the extractions opened a file outside its own folder and ``/tmp``
for writing, and none touched the mutant run's folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks, threads
     - Beside it
     - Script writes
     - Forks by other threads inside a write
     - Nearest such fork
     - Result
   * - 1
     - lock, design, bench, mutants, ``-j 4``
     - five extractions, ``-j 4``
     - 11, 0.1 to 3.9 ms open
     - 0
     - 0.7 s
     - mutants PASS (26 of 30, 18 of 20), 27 minutes
   * - 2
     - lock, design, bench, coverage, mutants, ``-j 4``
     - one extraction and part of a second, ``-j 4``
     - 11, 0.2 to 0.4 ms open
     - 0
     - 50 ms
     - stopped after the scripts were written

The error did not come back in either run. Both runs failed the lock check,
on the derivative's limits file, which no check of these runs reads.

To see that the pattern alone gives this error, we ran a short Python
program outside the project: four threads, each writing a new script and
starting it through prlimit with ``subprocess``, 8,000 starts in all. With
the machine's load near 23 on its 15 cores, 29, 75 and 88 of the 8,000 starts
failed with ``prlimit: failed to execute ...: Text file busy``. With the four
scripts written before the threads started, none of 3 x 8,000 failed. At a
load of 14 to 15 the count was 0 to 39, so the failures grow with the load.

Cause and change
----------------

Only the sign-off command's own children can hold the script open. The
command writes a script in one thread while its other threads start
processes, and a busy machine stretches the time in which those children
hold the descriptor. Our rules neither write nor hold the file. A fault of
the command can't be removed from here, but less load beside a whole run
should make it rarer. The two routed extractions (base and ECO) now take the
whole runs' lock, so that no other sign-off run goes beside a whole one. The
derivative's make, which has a build folder of its own, takes the same lock
file. With a lock file held by another process, ``make
build/parasitics/base/parasitics/ss_100C_1v60.spef`` with the sign-off
command replaced by ``echo`` waited 11 s for it.

Each extraction took 5.4 to 6.6 minutes at ``-j 4`` beside the mutant run.
``make signoff`` can now take that much longer for each extraction, since
neither overlaps a whole run any more.

What was not run: a whole sign-off (none is started outside ``make
signoff``), a ``make -j2 signoff`` with this change, and any run at the
default thread count of the whole runs. The error was not reproduced, so we
could not show that the lock makes it rarer.

Tried again
-----------

The row was tried again with the sign-off command of this machine
(signoff 1.6d) in the whole runs of Robinia-XIP 2B: xip2b-signoff-1, whose
mutant check ran beside a CI run on a fresh clone, and release-2b, alone.
Neither met the error. Since it was never reproduced on demand, this does
not show it gone, and the row stays open.

It was tried again in signoff-9, the fresh clone's ``make -j2 signoff`` of
the four configurations, whose four whole runs each ran a mutant check
while the rest of the build went on beside it. None met the error, and the
row stays open for the same reason.
