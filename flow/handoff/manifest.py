import argparse
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_result(report_path, signed, folder, out_path):
    # verdict and figures of the sign-off run, and whether it judged the files handed off
    report_file = Path(report_path)
    if not report_file.is_file():
        out_path.write_text(f"verdict missing\nreport {report_path} does not exist\n")
        return "missing", f"no sign-off report {report_path}"
    try:
        report = json.loads(report_file.read_text())
        verdict = report["verdict"]
        figures = report["figures"]
        inputs = report["inputs"]
    except (ValueError, KeyError) as error:
        out_path.write_text(f"verdict unreadable\nreport {report_path}: {error}\n")
        return "fail", f"sign-off report {report_path} unreadable ({error})"

    faults = []
    for pair in signed:
        name, key = pair.split("=", 1)
        if key not in inputs:
            faults.append(f"{name} is no input of the sign-off run")
        else:
            path = Path(name) if "/" in name else folder / name
            if not path.is_file():
                faults.append(f"{name} does not exist")
            elif sha256(path) != inputs[key]:
                faults.append(f"{name} differs from the {key} that sign-off judged")
    lines = [f"verdict {verdict}"]
    lines += [f"not_run {name}" for name in report.get("not_run", [])]
    lines += [f"input {fault}" for fault in faults]
    lines += [f"{name} {value}" for name, value in figures.items()]
    out_path.write_text("\n".join(lines) + "\n")

    text = f"{verdict} with {len(figures)} figures, from {report_path}"
    if verdict != "PASS":
        return "fail", text
    if report.get("not_run"):
        return "fail", text + f", checks not run: {', '.join(report['not_run'])}"
    if faults:
        return "fail", text + ", but " + "; ".join(faults)
    return "pass", text + ", on the files handed off and the views it read"


def read_result(path):
    file = Path(path)
    if not file.is_file():
        return "missing", f"{path} does not exist"
    lines = file.read_text().splitlines()
    if not lines or lines[0].split()[0] not in ("pass", "fail", "missing"):
        return "fail", f"{path} holds no result"
    status = lines[0].split()[0]
    return status, " ".join([lines[0][len(status):].strip()] + [line.strip() for line in lines[1:]]).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="files that the folder must hold")
    parser.add_argument("--signoff", required=True, help="report of the sign-off run")
    parser.add_argument("--signed", nargs="*", default=[], help="FILE=INPUT pairs to hold against the report's inputs, FILE in the folder or a path")
    parser.add_argument("--result", nargs="*", default=[], help="NAME=FILE pairs, each file starting with pass, fail or missing")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    signoff_name = f"{folder.name}_signoff.txt"
    results = [("signoff",) + signoff_result(arguments.signoff, arguments.signed, folder, folder / signoff_name)]
    for pair in arguments.result:
        name, path = pair.split("=", 1)
        results.append((name,) + read_result(path))

    expected = list(dict.fromkeys(arguments.expect + [signoff_name]))
    missing = [name for name in expected if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    listed = sorted(path.name for path in folder.iterdir() if path.is_file() and path.name != "MANIFEST")

    lines = [f"title\t{arguments.title}", "kind\tname\tbytes\tsha256"]
    for name in listed:
        path = folder / name
        lines.append(f"file\t{name}\t{path.stat().st_size}\t{sha256(path)}")
    for name in missing:
        lines.append(f"missing\t{name}")
    for name, status, text in results:
        lines.append(f"result\t{name}\t{status}\t{text}")
    failed = [name for name, status, _ in results if status != "pass"]
    complete = not missing and not failed
    lines.append(f"status\t{'complete' if complete else 'incomplete'}")
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")

    for name in missing:
        print(f"{folder.name}: {name} is missing")
    for name, status, text in results:
        print(f"{folder.name}: {name} {status}: {text}")
    if not complete:
        print(f"FAIL hand-off {folder.name}: {len(missing)} files missing, results not passed: {', '.join(failed) or 'none'}")
        return 1
    print(f"hand-off {folder.name}: {len(listed) + 1} files, every result passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
