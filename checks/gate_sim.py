import glob
from pathlib import Path

import netlist
from verdict import CheckError, digest, run


def add_arguments(parser):
    parser.add_argument("--netlist", action="append", required=True, help="final netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell-models", required=True, help="glob of the kit's cell models")
    parser.add_argument("--macro-models", required=True, help="glob of the memory macro models")
    parser.add_argument("--bench", action="append", required=True)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--compile", required=True, help="simulator build command; the file list is appended")
    parser.add_argument("--execute", required=True, help="simulation command; plusargs are appended")
    parser.add_argument("--timeout", type=int, default=3600)


def build(arguments):
    """Assembles the netlists and builds the bench on them, unless the last build had the same sources.
    Returns the work folder and the count of each storing cell and macro."""
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    cell_models = sorted(glob.glob(arguments.cell_models))
    macro_models = sorted(glob.glob(arguments.macro_models))
    if not cell_models or not macro_models:
        raise CheckError(f"no cell models at {arguments.cell_models} or macro models at {arguments.macro_models}")
    macros = [module for path in macro_models for module in netlist.modules(Path(path).read_text())]
    for bench in arguments.bench:
        if not Path(bench).is_file():
            raise CheckError(f"no bench {bench}")
    try:
        counts = netlist.assemble(arguments.netlist, arguments.top, work / "netlist.v", cell_models + macro_models,
                                  macros)
    except netlist.NetlistError as error:
        raise CheckError(str(error))

    sources = cell_models + macro_models + [work / "netlist.v.wrappers.v", work / "netlist.v"] \
        + [Path(bench) for bench in arguments.bench]
    file_list = work / "sources.f"
    file_list.write_text("".join(f"+define+{define}\n" for define in arguments.define)
                         + "".join(f"{Path(source).resolve()}\n" for source in sources))
    key = digest(sources, arguments.compile + " ".join(arguments.define))
    stamp = work / "build.key"
    if not stamp.is_file() or stamp.read_text() != key:
        stamp.unlink(missing_ok=True)
        run(f"{arguments.compile} -f {file_list}", work / "build.log", arguments.timeout)
        stamp.write_text(key)
    return work, counts, macros
