import subprocess


class Failure(Exception):
    pass


def run(command, log, timeout):
    print("run: " + " ".join(command))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {timeout} s, log {log}")
    if result.returncode != 0:
        tail = open(log).read().strip().splitlines()[-5:]
        raise Failure(f"{command[0]} exited with {result.returncode}, log {log}: " + " | ".join(tail))
