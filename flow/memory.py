#!/usr/bin/env python3
import argparse
import fcntl
import os
import signal
import subprocess
import sys
import time


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


def entries(folder, suffix):
    """(ticket, pid, gigabytes, path) of every live entry; entries of ended processes are removed."""
    found = []
    for name in os.listdir(folder):
        if not name.endswith(suffix):
            continue
        path = os.path.join(folder, name)
        try:
            ticket, pid, gigabytes = name[:-len(suffix)].split("_")
            ticket, pid, gigabytes = int(ticket), int(pid), float(gigabytes)
        except ValueError:
            sys.exit(f"memory.py: unreadable entry {path}")
        if alive(pid):
            found.append((ticket, pid, gigabytes, path))
        elif os.path.exists(path):
            os.remove(path)
    return sorted(found)


def run(arguments):
    folder = arguments.state
    os.makedirs(folder, exist_ok=True)
    lock_path = os.path.join(folder, "lock")
    pid = os.getpid()
    gigabytes = arguments.gigabytes

    with open(lock_path, "a") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        tickets = [entry[0] for entry in entries(folder, ".wait") + entries(folder, ".hold")]
        ticket = max(tickets, default=0) + 1
        waiting = os.path.join(folder, f"{ticket}_{pid}_{gigabytes}.wait")
        open(waiting, "w").close()
        fcntl.flock(lock, fcntl.LOCK_UN)

    holding = os.path.join(folder, f"{ticket}_{pid}_{gigabytes}.hold")
    started = time.time()
    told = False
    while True:
        with open(lock_path, "a") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            held = entries(folder, ".hold")
            queue = entries(folder, ".wait")
            used = sum(entry[2] for entry in held)
            first = queue and queue[0][1] == pid
            if first and (not held or used + gigabytes <= arguments.pool):
                os.rename(waiting, holding)
                break
            fcntl.flock(lock, fcntl.LOCK_UN)
        if not told and time.time() - started > 60:
            print(f"memory.py: {' '.join(arguments.command)} waits for {gigabytes:g} GB "
                  f"({used:g} of {arguments.pool:g} GB held)", file=sys.stderr, flush=True)
            told = True
        time.sleep(5)

    if told:
        print(f"memory.py: {' '.join(arguments.command)} starts after {time.time() - started:.0f} s",
              file=sys.stderr, flush=True)

    # the share is given back however the command ends
    child = None

    def forward(number, frame):
        if child is not None:
            child.send_signal(number)

    for number in (signal.SIGTERM, signal.SIGINT, signal.SIGHUP):
        signal.signal(number, forward)
    try:
        child = subprocess.Popen(arguments.command)
        status = child.wait()
    finally:
        with open(lock_path, "a") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            os.remove(holding)
    return status if status >= 0 else 128 - status


def meminfo():
    values = {}
    with open("/proc/meminfo") as channel:
        for line in channel:
            name, value = line.split(":")
            values[name] = int(value.split()[0])
    return values


def largest(count):
    """Resident size in MB and script of the largest processes."""
    found = []
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/statm") as channel:
                resident = int(channel.read().split()[1]) * os.sysconf("SC_PAGE_SIZE") // 2**20
            with open(f"/proc/{name}/cmdline", "rb") as channel:
                words = channel.read().split(b"\0")
        except OSError:
            continue
        scripts = [word.decode(errors="replace") for word in words if word.endswith((b".tcl", b".py", b".toml"))]
        label = scripts[-1] if scripts else os.path.basename(words[0].decode(errors="replace"))
        found.append((resident, label or name))
    found.sort(reverse=True)
    return found[:count]


def sample(arguments):
    stop = []
    signal.signal(signal.SIGTERM, lambda number, frame: stop.append(number))
    while not stop:
        values = meminfo()
        used = (values["MemTotal"] - values["MemAvailable"]) // 1024
        processes = " ".join(f"{resident}:{label}" for resident, label in largest(5))
        with open(arguments.log, "a") as channel:
            channel.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')} {used} {processes}\n")
        for _ in range(arguments.interval):
            if stop:
                break
            time.sleep(1)


def peak(arguments):
    best = None
    with open(arguments.log) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if len(fields) < 3 or not fields[2].isdigit():
                sys.exit(f"memory.py: {arguments.log} line {number} is not a sample")
            if best is None or int(fields[2]) > best[0]:
                best = (int(fields[2]), fields[0], fields[1], " ".join(fields[3:]))
    if best is None:
        sys.exit(f"memory.py: no sample in {arguments.log}")
    total = meminfo()["MemTotal"] // 1024
    print(f"memory peak {best[0] / 1024:.1f} GB of {total / 1024:.1f} GB at {best[1]} {best[2]} ({best[3]})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="action", required=True)
    command = commands.add_parser("run", help="run a command once its share of the pool is free; sessions get "
                                  "their shares in the order of asking, and a share larger than the pool runs alone")
    command.add_argument("--state", required=True, help="folder of the pool's entries")
    command.add_argument("--pool", type=float, required=True, help="gigabytes that the sessions may hold at once")
    command.add_argument("gigabytes", type=float)
    command.add_argument("command", nargs=argparse.REMAINDER)
    command = commands.add_parser("sample", help="append the memory in use and the largest processes to a log "
                                  "until stopped")
    command.add_argument("--interval", type=int, default=10)
    command.add_argument("log")
    command = commands.add_parser("peak", help="print a log's peak and when it occurred")
    command.add_argument("log")
    arguments = parser.parse_args()
    if arguments.action == "run":
        if arguments.command[:1] == ["--"]:
            arguments.command = arguments.command[1:]
        if not arguments.command:
            sys.exit("memory.py: no command")
        sys.exit(run(arguments))
    if arguments.action == "sample":
        sample(arguments)
    else:
        peak(arguments)


if __name__ == "__main__":
    main()
