# Simulator runs with a log and a time-out

import subprocess
import threading
import time


class TimedOut(Exception):
    pass


def run_logged(command, log_file, timeout, echo_prefix=None, cwd=None):
    """Run a command, copy its output to a log and the console, and kill it at the time-out."""
    start = time.time()
    lines = []
    with open(log_file, "w") as log_handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                log_handle.write(line)
                lines.append(line.rstrip("\n"))
                if echo_prefix is None or line.startswith(echo_prefix):
                    print(line, end="", flush=True)
            process.wait()
        finally:
            timer.cancel()
    seconds = time.time() - start
    if seconds >= timeout:
        raise TimedOut(f"{command[0]} timed out after {timeout} s, see {log_file}")
    return process.returncode, lines, seconds
