#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def read_rows(stream, name):
    rows = []
    failures = []
    for number, line in enumerate(stream, 1):
        line = line.rstrip('\n')
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split('\t')
        if len(fields) != 3 or not all(field.strip() for field in fields):
            failures.append(f'FAIL {name} line {number}: expected path, stage and source separated by tabs: {line!r}')
            continue
        rows.append([field.strip() for field in fields])
    return rows, failures


def tree_commit(repository):
    head = subprocess.run(['git', '-C', repository, 'rev-parse', 'HEAD'],
                          capture_output=True, text=True)
    if head.returncode != 0:
        raise RuntimeError(f'git rev-parse HEAD failed: {head.stderr.strip()}')

    # Exit 1 means tracked files differ from HEAD, anything else is an error.
    diff = subprocess.run(['git', '-C', repository, 'diff', '--quiet', 'HEAD', '--'],
                          capture_output=True, text=True)
    if diff.returncode not in (0, 1):
        raise RuntimeError(f'git diff HEAD failed: {diff.stderr.strip()}')
    return head.stdout.strip() + ('+dirty' if diff.returncode == 1 else '')


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 22), b''):
            digest.update(block)
    return digest.hexdigest()


def shown_source(source, repository):
    if os.path.isabs(source):
        relative = os.path.relpath(source, repository)
        if not relative.startswith('..'):
            return relative
    return source


def main():
    parser = argparse.ArgumentParser(description='Write MANIFEST.tsv for a hand-off folder.')
    parser.add_argument('--root', required=True, help='hand-off folder')
    parser.add_argument('--list', default='-', help='rows of path, stage and source, tab separated (- for stdin)')
    parser.add_argument('--repository', default='.', help='work tree whose commit the manifest records')
    parser.add_argument('--out', default='MANIFEST.tsv', help='manifest name within the folder')
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    repository = os.path.abspath(args.repository)
    manifest = os.path.join(root, args.out)

    if args.list == '-':
        rows, failures = read_rows(sys.stdin, 'file list')
    else:
        with open(args.list) as stream:
            rows, failures = read_rows(stream, args.list)
    if not rows:
        failures.append('FAIL file list: no files listed')

    # LISTED FILES
    listed = set()
    records = []
    for path, stage, source in rows:
        if os.path.isabs(path) or os.path.normpath(path).startswith('..') or os.path.normpath(path) == args.out:
            failures.append(f'FAIL {path}: not a path inside the folder')
            continue
        path = os.path.normpath(path)
        if path in listed:
            failures.append(f'FAIL {path}: listed twice')
            continue
        listed.add(path)
        full = os.path.join(root, path)
        if not os.path.isfile(full):
            failures.append(f'FAIL {path}: missing')
            continue
        size = os.path.getsize(full)
        if size == 0:
            failures.append(f'FAIL {path}: empty')
            continue
        records.append((path, stage, shown_source(source, repository), file_digest(full), size))

    # FILES NOBODY LISTED
    if os.path.isdir(root):
        for folder, _, names in os.walk(root):
            for name in names:
                path = os.path.relpath(os.path.join(folder, name), root)
                if path != args.out and path not in listed:
                    failures.append(f'FAIL {path}: in the folder but not listed')
    else:
        failures.append(f'FAIL {root}: no such folder')

    try:
        commit = tree_commit(repository)
    except RuntimeError as error:
        failures.append(f'FAIL git: {error}')

    # A manifest from an earlier run must not stand beside files it no longer describes.
    if failures:
        if os.path.exists(manifest):
            os.remove(manifest)
        for line in failures:
            print(line)
        print(f'FAIL manifest: {len(failures)} problems in {len(rows)} listed files, no {args.out} written')
        return 1

    with open(manifest + '.new', 'w') as stream:
        stream.write('path\tstage\tsource\tcommit\tsha256\tbytes\n')
        for path, stage, source, digest, size in records:
            stream.write(f'{path}\t{stage}\t{source}\t{commit}\t{digest}\t{size}\n')
    os.replace(manifest + '.new', manifest)
    total = sum(record[4] for record in records)
    print(f'PASS manifest: {len(records)} files, {total} bytes, commit {commit}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
