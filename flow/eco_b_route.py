"""Revision B: the detailed route of the nets that flow/eco_b.tcl rewired.

Run as: openroad -python -exit -no_init flow/eco_b_route.py, from the
project's root, with ECO_BUILD_DIR (default build/amaryllis_b), THREADS and,
to redo only the steps after the route from its saved database,
ECO_ROUTE_RESUME=1.

  1. flow/eco_b_route.tcl gives the instances on the rerouted nets their
     route masters, so that Revision A's M1-to-M2 vias stay where they were
     (flow/eco_b_vias.tcl).
  2. Every other net is held as fixed shapes (flow/eco_b_hold.py), the
     rerouted nets are routed, and the held nets get their own wires back.
     The routed database is saved (route_done.odb, route_done.txt).
  3. flow/eco_b_route_finish.tcl gives back the cells' masters and the old
     vias, and writes the routed database (routed.odb), from which
     flow/eco_b_corners.tcl makes level amaryllis_b's.

The router's own via-in-pin rule is not used: it takes away the access
points of pins all over the die whose vias in Revision A reach past them
(run eco-b-7's first attempt stopped on DRT-1231 at 130 such pins of
untouched nets), as it had stalled Revision A's timing ECO in run vip-1.
"""

import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import openroad  # noqa: E402

import eco_b_hold  # noqa: E402

tech = openroad.Tech()
design = openroad.Design(tech)


def tcl(script):
    """Evaluates Tcl at the global level; raises with Tcl's trace on an error."""
    design.evalTclString("set ::eco_py_script {%s}" % script)
    failed = design.evalTclString(
        "if {[catch {uplevel #0 $::eco_py_script} ::eco_py_result]} {set ::eco_py_failed 1} "
        "else {set ::eco_py_failed 0}")
    if failed != "0":
        raise RuntimeError(f"Tcl failed: {script}\n{design.evalTclString('set ::errorInfo')}")
    return design.evalTclString("set ::eco_py_result")


def held_in_markers(path, held_names):
    """Held nets named as a source of a marker in the router's report."""
    names = set()
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("srcs:"):
                for source in line.split()[1:]:
                    if source.startswith("net:") and source[4:] in held_names:
                        names.add(source[4:])
    return sorted(names)


def main():
    eco_dir = os.environ.get("ECO_BUILD_DIR", "build/amaryllis_b")
    threads = os.environ.get("THREADS")
    if not threads or not threads.isdigit():
        raise RuntimeError("THREADS (the route's thread count) is not set")
    resume = os.environ.get("ECO_ROUTE_RESUME", "0") == "1"
    tcl(f"set_thread_count {threads}")
    if tcl("ord::thread_count") != threads:
        raise RuntimeError(f"thread count is {tcl('ord::thread_count')}, not {threads}")
    tcl("source flow/eco_b_route.tcl")
    if not resume:
        block = tech.getDB().getChip().getBlock()
        routed_names = {tcl(f"[lindex $nets {i}] getName") for i in range(int(tcl("llength $nets")))}
        held = eco_b_hold.hold(block, routed_names)
        print(f"eco_b_route: {len(held.nets)} nets held, {held.shapes} shapes "
              f"({held.patches} patches), {len(held.obstructions)} obstructions", flush=True)
        start = time.time()
        tcl(f"detailed_route -output_drc {eco_dir}/reports/eco_b_drc.rpt -droute_end_iter 64 -verbose 1")
        seconds = int(time.time() - start)
        violations = tcl("drt::detailed_route_num_drvs")
        held_names = {entry[0].getName() for entry in held.nets}
        if violations != "0":
            # A marker against a held net that the router could not clear:
            # that net is routed again at the next attempt (flow/make/eco_b.mk)
            for name in held_in_markers(f"{eco_dir}/reports/eco_b_drc.rpt", held_names):
                net = block.findNet(name)
                pins = [entry[5] for entry in held.nets if entry[0].getName() == name][0]
                if not pins:
                    raise RuntimeError(f"held net {name} in a violation has no cell pin to name it by")
                print(f"eco_b_route: violation at held net {name}, pin {pins[0].getName()}", flush=True)
        eco_b_hold.release(held)
        # Only the rerouted nets may have gained a wire
        strays = [net.getName() for net in block.getNets()
                  if net.getWire() is not None and net.getName() not in routed_names
                  and net.getName() not in held_names]
        if strays:
            raise RuntimeError(f"the route wired {len(strays)} nets it was not given: {', '.join(strays[:10])}")
        tcl(f"set violations {violations}; set routed [expr {{$hidden + {seconds}}}]")
        tcl(f"set held_nets {len(held.nets)}; set held_shapes {held.shapes}; "
            f"set held_obstructions {len(held.obstructions)}")
        # The routed database, on the route's masters, so that the steps
        # after the route can run again without it (ECO_ROUTE_RESUME=1)
        tcl(f"write_db {eco_dir}/route_done.odb")
        with open(f"{eco_dir}/route_done.txt", "w") as file:
            file.write(f"{violations} {seconds} {tcl('set m1_before')} {len(held.nets)} {held.shapes} "
                       f"{len(held.obstructions)}\n")
    tcl("source flow/eco_b_route_finish.tcl")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # the session must end with a failure
        print(f"eco_b_route: {error}", file=sys.stderr, flush=True)
        os._exit(1)
    sys.stdout.flush()
    os._exit(0)
