import os
import sys
import time

SAMPLE_SECONDS = 1.0
POLL_SECONDS = 0.1


def processes():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
        except OSError:
            continue
        # The command name may hold spaces and brackets, so the fields are counted from its end.
        fields = stat[stat.rindex(")") + 2:].split()
        table[int(entry)] = (int(fields[1]), int(fields[21]))
    return table


def tree_pages(root):
    table = processes()
    children = {}
    for pid, (parent, _) in table.items():
        children.setdefault(parent, []).append(pid)
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        total += table.get(pid, (0, 0))[1]
        pending.extend(children.get(pid, ()))
    return total


def main():
    if len(sys.argv) < 5 or sys.argv[3] != "--":
        sys.exit("usage: measure.py RESULT LOG -- COMMAND ...")
    result, log_path, command = sys.argv[1], sys.argv[2], sys.argv[4:]
    origin = float(os.environ.get("CI_START", time.time()))
    page_kb = os.sysconf("SC_PAGE_SIZE") // 1024

    log = os.open(log_path, os.O_WRONLY | os.O_CREAT | os.O_TRUNC, 0o644)
    null = os.open(os.devnull, os.O_RDONLY)
    start = time.time()
    started = time.monotonic()
    status, cpu, largest_kb, tree_kb = 127, 0.0, 0, 0
    try:
        pid = os.posix_spawnp(command[0], command, os.environ, file_actions=[
            (os.POSIX_SPAWN_DUP2, null, 0), (os.POSIX_SPAWN_DUP2, log, 1), (os.POSIX_SPAWN_DUP2, log, 2)])
    except OSError as error:
        os.write(log, f"{command[0]}: {error.strerror}\n".encode())
    else:
        sampled = 0.0
        while True:
            done, wait_status, usage = os.wait4(pid, os.WNOHANG)
            if done:
                break
            if time.monotonic() - sampled >= SAMPLE_SECONDS:
                sampled = time.monotonic()
                tree_kb = max(tree_kb, tree_pages(pid) * page_kb)
            time.sleep(POLL_SECONDS)
        status = os.waitstatus_to_exitcode(wait_status)
        if status < 0:
            os.write(log, f"{command[0]}: killed by signal {-status}\n".encode())
            status = 128 - status
        cpu = usage.ru_utime + usage.ru_stime
        largest_kb = usage.ru_maxrss
    seconds = time.monotonic() - started

    # A step too short for a sample still had its largest process resident.
    tree_kb = max(tree_kb, largest_kb)
    with open(result, "w") as handle:
        handle.write(f"{status} {start - origin:.0f} {seconds:.0f} {cpu:.0f} {largest_kb // 1024} {tree_kb // 1024}\n")


main()
