# Pending misses of the project's own checks

import os


PLACES = ("signoff/pending", "tb/pending")


def read():
    """Return {key: reason} for the rows whose key has no colon."""
    rows = {}
    for path in PLACES:
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if not words or words[0].startswith("#") or ":" in words[0]:
                    continue
                rows[words[0]] = (words[1] if len(words) > 1 else "").strip(" \t\r\n|#")
    return rows


class Verdicts:
    def __init__(self, name):
        self.name = name
        self.pending = read()
        self.failed = []
        self.waived = []

    def item(self, key, passed, text):
        if passed:
            print("PASS %s  %s" % (key, text), flush=True)
        elif key in self.pending:
            print("FAIL %s  %s  (pending: %s)" % (key, text, self.pending[key]), flush=True)
            self.waived.append(key)
        else:
            print("FAIL %s  %s" % (key, text), flush=True)
            self.failed.append(key)

    def finish(self):
        if self.failed:
            print("%s: FAIL (%s)" % (self.name, " ".join(self.failed)), flush=True)
            return 1
        if self.waived:
            print("%s: PASS with pending misses (%s)" % (self.name, " ".join(self.waived)), flush=True)
        else:
            print("%s: PASS" % self.name, flush=True)
        return 0
