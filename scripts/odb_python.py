# Database reads through OpenROAD's Python

import json
import os
import subprocess
import tempfile


class DatabaseError(Exception):
    pass


def run(script, environment, timeout=1800):
    """Run a Python script in OpenROAD with the odb module and return the JSON
    that it writes to the file named in its environment as RESULT_JSON."""
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "read.py")
        result = os.path.join(folder, "result.json")
        with open(path, "w") as stream:
            stream.write(script)
        environment = dict(os.environ, **environment, RESULT_JSON=result)
        try:
            done = subprocess.run(["openroad", "-python", "-no_splash", "-threads", "1", path],
                                  env=environment, capture_output=True, text=True, timeout=timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise DatabaseError(f"openroad did not run to its end: {error}") from None
        if done.returncode != 0 or not os.path.exists(result):
            raise DatabaseError(f"openroad stopped (exit {done.returncode})\n{done.stdout[-2000:]}{done.stderr[-2000:]}")
        try:
            with open(result) as stream:
                return json.load(stream)
        except ValueError as error:
            raise DatabaseError(f"unreadable result from openroad: {error}") from None
