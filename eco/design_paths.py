import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(name):
    return f"{prefix}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])

# The 1.0 bridge reloads its answer registers in a core reset, which this run
# finds, so only the 1.1 copy runs it.
design["bench"]["plusargs"].append("+test=reset_answer +seed=1")
with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
