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
import re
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


def markers(path):
    """The router's markers: sources, layer and box in microns."""
    found = []
    sources = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("srcs:"):
                sources = line.split()[1:]
            elif line.startswith("bbox ="):
                match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$", line)
                if not match or sources is None:
                    raise RuntimeError(f"unparsed marker line in {path}: {line}")
                box = tuple(float(value) for value in match.groups()[:4])
                found.append((sources, match.group(5), box))
                sources = None
    return found


def near(box, rect, margin):
    """Whether two boxes (x0, y0, x1, y1) lie within margin of each other."""
    return (rect[0] <= box[2] + margin and box[0] <= rect[2] + margin
            and rect[1] <= box[3] + margin and box[1] <= rect[3] + margin)


# A held net within this distance of a marker against obstructions is
# routed again at the next attempt
OBSTRUCTION_MARGIN_UM = 0.1


def held_in_markers(path, held, dbu):
    """Held nets in the router's markers: named as a source, or, where a
    source is an obstruction (a held shape, which the report names by no
    net), those whose shapes on the marker's layer lie near its box."""
    names = set()
    held_names = {entry[0].getName() for entry in held.nets}
    for sources, layer, box in markers(path):
        for source in sources:
            if source.startswith("net:") and source[4:] in held_names:
                names.add(source[4:])
        if not any(source.startswith("obstruction") for source in sources):
            continue
        found = set()
        for name, rects in held.rects.items():
            for rect_layer, x0, y0, x1, y1 in rects:
                if rect_layer == layer and near(box, (x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu),
                                                OBSTRUCTION_MARGIN_UM):
                    found.add(name)
                    break
        if not found:
            raise RuntimeError(f"no held shape on {layer} near the marker at {box}")
        names |= found
    return sorted(names)


def spares_in_markers(path, block, routed_names, dbu):
    """Spare cells under markers between rerouted nets alone. The router
    cannot clear such a marker where the pins of one small spare lie too
    close for the access that the route plans (run eco-b-13: the input and
    the output of a NAND2x1 shorted on M2), so the next attempt takes other
    spares."""
    names = set()
    for sources, layer, box in markers(path):
        nets = [source[4:] for source in sources if source.startswith("net:")]
        if len(nets) != len(sources) or not all(name in routed_names for name in nets):
            continue
        for net_name in nets:
            net = block.findNet(net_name)
            for iterm in net.getITerms():
                inst = iterm.getInst()
                bbox = inst.getBBox()
                if inst.getName().startswith("spare_") and near(
                        box, (bbox.xMin() / dbu, bbox.yMin() / dbu, bbox.xMax() / dbu, bbox.yMax() / dbu), 0.0):
                    names.add(inst.getName())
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
            # that net is routed again at the next attempt, and a spare
            # under a marker between rerouted nets is left out of it
            # (flow/make/eco_b.mk)
            dbu = block.getDbUnitsPerMicron()
            report = f"{eco_dir}/reports/eco_b_drc.rpt"
            for name in held_in_markers(report, held, dbu):
                pins = [entry[5] for entry in held.nets if entry[0].getName() == name][0]
                if not pins:
                    raise RuntimeError(f"held net {name} in a violation has no cell pin to name it by")
                print(f"eco_b_route: violation at held net {name}, pin {pins[0].getName()}", flush=True)
            for name in spares_in_markers(report, block, routed_names, dbu):
                print(f"eco_b_route: violation at spare {name}", flush=True)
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
