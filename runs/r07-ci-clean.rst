r07-ci-clean: the CI flow from an empty build folder
====================================================

``make flow-ci FLOW_WORK=build/flow/ci-clean`` ran the CI flow in a build
folder of its own that held nothing, as a fresh checkout would, to show that
no stage leans on files of an earlier run. It finished in 5 min 50 s at 8
threads: floorplan 45 s, global placement 149 s, both flow checks passed, and
global placement converged this time without the divergence of r06. The RTL
had changed again (9,234 flops): the chains are six of 1,307 flops and one of
1,308 on ``core_clk``, and 84 on ``ring_clk``.

The early sign-off run and the floorplan check were not repeated on this
database; CI runs them as steps of their own.
