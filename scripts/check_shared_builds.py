#!/usr/bin/env python3
"""Fail when two CI tests build one file in their own sub-makes.

Every result-NAME target runs its test through a recursive make. A file that two of those
sub-makes can build must be a prerequisite of both result targets (or of the stage that
`make test` runs first), so that the top-level make builds it once; otherwise two sub-makes
running side by side write the same binary and one of them runs it half written.
"""
import argparse
import re
import subprocess
import sys
from collections import defaultdict

RULE = re.compile(r'^([^\s#:=][^=\n]*?)(::?)(?!=)\s*(.*)$')
SUB_MAKE = re.compile(r'\$\(MAKE\)[^\n]*?--no-print-directory\s+([\w./-]+)')


def database(makefile, build):
    command = ['make', '-p', '-q', '-r', '-R', '--no-print-directory', '-f', makefile,
               'BUILD=' + build, '__database_only__']
    result = subprocess.run(command, capture_output=True, text=True)
    if '# Files' not in result.stdout:
        sys.exit('check_shared_builds: no rule database from make: ' + result.stderr.strip())
    return result.stdout.split('# Files', 1)[1]


def parse(text):
    prerequisites = defaultdict(set)
    recipes = defaultdict(list)
    current = []
    for line in text.splitlines():
        if line.startswith('\t'):
            for target in current:
                recipes[target].append(line[1:])
            continue
        if not line or line.startswith('#'):
            if not line:
                current = []
            continue
        match = RULE.match(line)
        if not match or line.startswith(('define ', 'endef', 'export ', 'unexport ')):
            current = []
            continue
        targets = match.group(1).split()
        words = match.group(3).replace('|', ' ').split()
        for target in targets:
            prerequisites[target].update(words)
        current = targets
    return prerequisites, recipes


def closure(prerequisites, roots):
    seen = set()
    stack = list(roots)
    while stack:
        target = stack.pop()
        for item in prerequisites.get(target, ()):
            if item not in seen:
                seen.add(item)
                stack.append(item)
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--makefile', default='Makefile')
    parser.add_argument('--build', default='build')
    parser.add_argument('--first', nargs='*', default=['model-lib', 'model-tools', 'model-tests'],
                        help='targets that make test builds before the tests run side by side')
    args = parser.parse_args()

    prerequisites, recipes = parse(database(args.makefile, args.build))
    tests = sorted(t[len('result-'):] for t in prerequisites.get('ci-tests', ())
                   if t.startswith('result-'))
    if not tests:
        sys.exit('check_shared_builds: no result- prerequisites of ci-tests')

    prefix = args.build.rstrip('/') + '/'
    first = closure(prerequisites, args.first) | set(args.first)
    built_by = defaultdict(set)
    declared = {}
    for test in tests:
        recipe = '\n'.join(recipes.get('result-' + test, ()))
        sub_targets = SUB_MAKE.findall(recipe)
        if not sub_targets:
            sys.exit(f'check_shared_builds: result-{test} runs no sub-make target')
        for path in closure(prerequisites, sub_targets):
            if path.startswith(prefix):
                built_by[path].add(test)
        declared[test] = closure(prerequisites, ['result-' + test]) | first

    failures = []
    for path, users in sorted(built_by.items()):
        if len(users) < 2:
            continue
        for test in sorted(users):
            if path not in declared[test]:
                failures.append(f'{path}: built inside result-{test}, shared with '
                                + ', '.join(sorted(users - {test})))
    for line in failures:
        print('SHARED ' + line)
    shared = sum(1 for users in built_by.values() if len(users) > 1)
    if failures:
        print(f'FAIL shared builds: {len(failures)} undeclared of {shared} shared files, {len(tests)} tests')
        return 1
    print(f'PASS shared builds: {shared} shared files declared, {len(tests)} tests')
    return 0


if __name__ == '__main__':
    sys.exit(main())
