#!/usr/bin/env python3
# ============================================================================
# prerequisites.py
# Programs, modules and kit files that a target needs
# ============================================================================

import argparse
import ast
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# ----------------------------------------------------------------------------
# Modules imported by the project's Python scripts
# ----------------------------------------------------------------------------
def project_modules(folders):
    local = set()
    files = []
    for folder in folders:
        path = os.path.join(ROOT, folder)
        if not os.path.isdir(path):
            raise SystemExit(f"prerequisites: no folder {folder}")
        for name in sorted(os.listdir(path)):
            if name.endswith(".py"):
                local.add(name[:-3])
                files.append(os.path.join(path, name))
            elif os.path.isdir(os.path.join(path, name)):
                local.add(name)

    # klayout's own module exists only inside klayout, which runs those scripts
    outside = {}
    for path in files:
        with open(path) as source:
            tree = ast.parse(source.read(), path)
        for node in ast.walk(tree):
            if isinstance(node, ast.Import):
                names = [alias.name for alias in node.names]
            elif isinstance(node, ast.ImportFrom) and node.level == 0 and node.module:
                names = [node.module]
            else:
                continue
            for name in names:
                top = name.split(".")[0]
                if top in sys.stdlib_module_names or top in local or top == "pya":
                    continue
                outside.setdefault(name, os.path.relpath(path, ROOT))
    return outside


# An import in a separate interpreter, as the scripts themselves run it
def module_missing(name, environment):
    result = subprocess.run([sys.executable, "-c", f"import {name}"], env=environment,
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True, timeout=60)
    if result.returncode == 0:
        return None
    lines = result.stderr.strip().splitlines()
    return lines[-1] if lines else f"exit {result.returncode}"


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(arguments, environment):
    missing = []
    for program in arguments.program:
        if shutil.which(program, path=environment.get("PATH")) is None:
            missing.append(f"program {program}: not on PATH")
    for variable in arguments.variable:
        if not environment.get(variable):
            missing.append(f"environment variable {variable}: not set")
    for path in arguments.file:
        if not os.path.exists(path):
            missing.append(f"file {path}: not found")
    for name, user in sorted(project_modules(arguments.scan).items()):
        error = module_missing(name, environment)
        if error:
            missing.append(f"Python module {name} (imported by {user}): {error}")
    return missing


def report(target, missing):
    for line in missing:
        print(f"prerequisites: missing {line}")
    if missing:
        print(f"prerequisites: {target} stops here; the README's Building section gives the install commands")
        print(f"CHECK FAIL prerequisites: {len(missing)} missing for {target}")
        return 1
    print(f"CHECK PASS prerequisites: {target}")
    return 0


# The self-test hides one module behind a stand-in that refuses to import,
# and requires the check to fail and to name it
def selftest(arguments):
    hidden = arguments.hide
    modules = project_modules(arguments.scan)
    if not any(name.split(".")[0] == hidden for name in modules):
        print(f"CHECK FAIL prerequisites self-test: no script imports {hidden}")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        os.makedirs(os.path.join(folder, hidden))
        with open(os.path.join(folder, hidden, "__init__.py"), "w") as stand_in:
            stand_in.write(f"raise ModuleNotFoundError(\"No module named '{hidden}'\")\n")
        environment = dict(os.environ)
        environment["PYTHONPATH"] = os.pathsep.join(filter(None, [folder, environment.get("PYTHONPATH")]))
        missing = check(arguments, environment)
    named = [line for line in missing if line.startswith(f"Python module {hidden}")]
    for line in missing:
        print(f"prerequisites self-test: found missing {line}")
    if not named:
        print(f"CHECK FAIL prerequisites self-test: hiding {hidden} was not seen")
        return 1
    print(f"CHECK PASS prerequisites self-test: hiding {hidden} fails the check")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", required=True)
    parser.add_argument("--program", action="append", default=[])
    parser.add_argument("--variable", action="append", default=[])
    parser.add_argument("--file", action="append", default=[])
    parser.add_argument("--scan", action="append", default=[])
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--hide", default="matplotlib")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments)
    return report(arguments.target, check(arguments, dict(os.environ)))


if __name__ == "__main__":
    sys.exit(main())
