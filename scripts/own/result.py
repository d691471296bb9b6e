import os


class Check:

    def __init__(self, name, folder):
        self.name = name
        self.folder = folder
        self.lines = []
        self.faults = []

    def note(self, text):
        self.lines.append(text)

    def fault(self, text):
        self.faults.append(text)
        self.lines.append("FAULT " + text)

    def require_file(self, path, what):
        if not path or not os.path.isfile(path):
            self.fault(f"missing {what}: {path}")
            return False
        if os.path.getsize(path) == 0:
            self.fault(f"empty {what}: {path}")
            return False
        return True

    def finish(self, figure):
        verdict = "FAIL" if self.faults else "PASS"
        line = f"CHECK {self.name} {verdict} {figure}"
        os.makedirs(self.folder, exist_ok=True)
        with open(os.path.join(self.folder, "report.txt"), "w") as handle:
            handle.write(line + "\n\n")
            for text in self.lines:
                handle.write(text + "\n")
        with open(os.path.join(self.folder, "result"), "w") as handle:
            handle.write(line + "\n")
        print(line)
        for text in self.faults[:10]:
            print(f"  {text}")
        return 1 if self.faults else 0


def read_status(path):
    try:
        with open(path) as handle:
            return int(handle.read().strip())
    except (OSError, ValueError):
        return None
