import argparse
import os
import sys

import openroad

# One corner's Liberty is enough here. The placement estimate takes its wire RC from the platform's
# setRC.tcl, which has one set for every corner, so the SPEF serves both SS and FF.
LIBRARY_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
LIBRARY_FILES = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
                 "OA_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib",
                 "SIMPLE_{vt}_SS_nldm_211120.lib.gz"]


def physical_only(master):
    return all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        raise RuntimeError(f"{args.odb} does not exist")
    for path in (args.netlist, args.spef):
        if os.path.exists(path):
            os.remove(path)

    # LIBRARIES AND DATABASE
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString("source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl")
    for vt in ("RVT", "LVT", "SLVT"):
        for name in LIBRARY_FILES:
            tech.readLiberty(os.path.join(LIBRARY_DIR, "asap7sc7p5t_" + name.format(vt=vt)))
    tech.readLiberty(os.path.join(LIBRARY_DIR, "fakeram_256x128.lib"))
    design.readDb(args.odb)
    block = design.getBlock()
    print(f"{block.getName()}: {len(block.getInsts())} instances, {len(block.getNets())} nets")

    # PLACEMENT PARASITICS
    design.evalTclString("source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl")
    design.evalTclString(f"estimate_parasitics -placement -spef_file {args.spef}")

    # NETLIST
    # Taps and fill have no Liberty view, so they are left out as in the flow's final netlist.
    masters = sorted({inst.getMaster().getName() for inst in block.getInsts()
                      if physical_only(inst.getMaster())})
    print(f"Left out of the netlist: {' '.join(masters)}")
    design.evalTclString(f"write_verilog -remove_cells {{{' '.join(masters)}}} {args.netlist}")

    for path in (args.netlist, args.spef):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise RuntimeError(f"{path} was not written")
        print(f"Written: {path}")


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as error:
        print(f"ERROR: {error}")
        sys.exit(1)
