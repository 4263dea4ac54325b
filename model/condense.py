#!/usr/bin/env python3
"""Model trace condenser

Reads a verifier log and prints its first counterexample, one line for each
rule of the message model or each cycle of the pipeline model.
"""

import re
import sys


def steps_of(text, match):
    """Return the error message and the steps of the trace for that error."""
    traces = text.split('The following is the error trace for the error:')[1:]
    for trace in traces:
        message = trace.strip().split('\n')[0].strip()
        message = re.sub(r'\S+\.m:[0-9.-]+: ', '', message)
        if match and match not in message:
            continue
        body = trace.split('End of the error trace.')[0]
        steps = []
        for chunk in body.split('----------'):
            lines = [line.strip() for line in chunk.strip().split('\n') if line.strip()]
            head = [line for line in lines if line.startswith(('Rule ', 'Startstate '))]
            if not head:
                continue
            fields = {}
            for line in lines:
                found = re.match(r'^(\S+):(.*)$', line)
                if found and not line.startswith(('Rule ', 'Startstate ')):
                    fields[found.group(1)] = found.group(2)
            steps.append((head[0], fields))
        return message, steps
    return None, []


def rule_line(head):
    found = re.match(r'Rule "(.*?)"(?:, (.*))? fired\.', head)
    if not found:
        return head
    name, params = found.groups()
    return name if not params else '%s (%s)' % (name, params)


# Pipeline rendering, one line per cycle

def op_code(op):
    return {'ReadShared': 'RS', 'ReadUnique': 'RU', 'CopyBack': 'CB'}.get(op, '?')


def render_cycle(s):
    def get(key):
        value = s.get('p.' + key, 'Undefined')
        return None if value == 'Undefined' else value

    def count(key):
        value = get(key)
        return int(value) if value else 0

    parts = []
    skid = ' '.join(op_code(get('skid[%d].op' % i)) + get('skid[%d].line' % i)
                    for i in range(count('skid_count')))
    parts.append('R0 ' + (skid or '-'))
    parts.append('R1 ' + (op_code(get('r1.op')) + get('r1.line') if get('r1_valid') == 'true' else '-'))
    if get('r2.valid') == 'true':
        parts.append('R2 %s%s>t%s%s' % (op_code(get('r2.op')), get('r2.line'), get('r2.tag'),
                                         "'" if get('r2.beat1') == 'true' else ''))
    else:
        parts.append('R2 -')
    entries = []
    tag = 0
    while get('entry[%d].state' % tag):
        state = get('entry[%d].state' % tag)
        if state != 'Free':
            short = {'Reading': 'rd', 'ReadDone': 'done', 'Releasing': 'rel', 'CopyingBack': 'cb'}[state]
            mark = '*' if get('entry[%d].parked' % tag) == 'true' else ''
            entries.append('t%d:%s%s%s' % (tag, short, get('entry[%d].line' % tag), mark))
        tag += 1
    parts.append('E ' + (' '.join(entries) or '-'))
    queue = []
    for i in range(count('queue_count')):
        kind = get('queue[%d].kind' % i)
        if kind == 'QueueSnoop':
            queue.append('snp%s%s' % (get('queue[%d].line' % i), 'i' if get('queue[%d].inv' % i) == 'true' else 's'))
        elif kind == 'QueueAck':
            queue.append('ack.t' + get('queue[%d].tag' % i))
        else:
            queue.append('done.t' + get('queue[%d].tag' % i))
    parts.append('Q ' + (' '.join(queue) or '-'))
    s1 = []
    for i in range(count('s1_count')):
        kind = get('s1[%d].kind' % i)
        if kind == 'QueueSnoop':
            s1.append('snp' + get('s1[%d].line' % i))
        elif kind == 'QueueAck':
            s1.append('ack.t' + get('s1[%d].tag' % i))
        else:
            s1.append('done.t' + get('s1[%d].tag' % i))
    parts.append('S1 ' + (' '.join(s1) or '-'))
    if get('s2.valid') == 'true':
        action = get('s2.action')
        target = {'ToL2': 'L2', 'FromBuffer': 'buf.t%s' % get('s2.tag'), 'Send': 'send',
                  'FromR1': 'R1', 'Park': 'park.t%s' % get('s2.tag')}[action]
        parts.append('S2 snp%s>%s' % (get('s2.line'), target))
    else:
        parts.append('S2 -')
    table = []
    for i in range(count('table_count')):
        state = {'InS3': 'S3', 'AtL2': 'L2', 'Answered': 'ans'}[get('table[%d].state' % i)]
        extra = ''
        if get('table[%d].data' % i) == 'true':
            extra += '+d'
        if get('table[%d].hit' % i) == 'true':
            extra += '@t' + get('table[%d].hit_tag' % i)
        table.append('%s:%s%s' % (get('table[%d].line' % i), state, extra))
    parts.append('T ' + (' '.join(table) or '-'))
    msg = ' '.join(('rd' if get('msg[%d].kind' % i) == 'MsgRead' else 'resp') + get('msg[%d].line' % i)
                   for i in range(count('msg_count')))
    data = ' '.join(('cb' if get('data[%d].kind' % i) == 'DataCopyBack' else 'rdata') + get('data[%d].line' % i)
                    + ('' if get('data[%d].complete' % i) == 'true' else '~')
                    for i in range(count('data_count')))
    parts.append('M ' + (msg or '-'))
    parts.append('D ' + (data or '-'))
    l2 = []
    line = 0
    while get('l2[%d].state' % line):
        l2.append('%d:%s%s' % (line, get('l2[%d].state' % line),
                               'r' if get('l2[%d].reading' % line) == 'true' else ''))
        line += 1
    parts.append('L2 ' + ' '.join(l2))
    return ' | '.join(parts)


def render_built(s):
    def get(key):
        value = s.get('p.' + key, 'Undefined')
        return None if value == 'Undefined' else value

    def count(key):
        value = get(key)
        return int(value) if value else 0

    def word(prefix):
        kind = get(prefix + '.kind')
        if kind == 'QueueSnoop':
            return 'snp%s%s' % (get(prefix + '.line'), 'i' if get(prefix + '.inv') == 'true' else 's')
        if kind == 'QueueAck':
            return 'ack.t' + get(prefix + '.tag')
        return 'done.t' + get(prefix + '.tag')

    parts = []
    skid = ' '.join(op_code(get('skid[%d].op' % i)) + get('skid[%d].line' % i)
                    for i in range(count('skid_count')))
    parts.append('R0 ' + (skid or '-'))
    parts.append('R1 ' + (op_code(get('r1.op')) + get('r1.line') if get('r1_valid') == 'true' else '-'))
    if get('r2.valid') == 'true':
        parts.append('R2 %s%s>t%s%s' % (op_code(get('r2.op')), get('r2.line'), get('r2.tag'),
                                         "'" if get('r2.beat1') == 'true' else ''))
    else:
        parts.append('R2 -')
    entries = []
    tag = 0
    while get('entry[%d].state' % tag):
        state = get('entry[%d].state' % tag)
        if state != 'Free':
            short = {'Reading': 'rd', 'ReadDone': 'done', 'CopyingBack': 'cb', 'Kept': 'kept'}[state]
            mark = "'" if state == 'Reading' and get('entry[%d].beat0' % tag) == 'true' else ''
            entries.append('t%d:%s%s%s' % (tag, short, get('entry[%d].line' % tag), mark))
        tag += 1
    parts.append('E ' + (' '.join(entries) or '-'))
    parts.append('Q ' + (' '.join(word('queue[%d]' % i) for i in range(count('queue_count'))) or '-'))
    parts.append('S1 ' + (' '.join(word('s1[%d]' % i) for i in range(count('s1_count'))) or '-'))
    if get('s2.valid') == 'true':
        route = get('s2.route')
        target = {'Present': 'L2', 'Park': 'park.t%s' % get('s2.tag'), 'Buffer': 'buf.t%s' % get('s2.tag'),
                  'Wait': 'R1'}[route]
        parts.append('S2 snp%s>%s%s' % (get('s2.line'), target, '~' if get('s2.between') == 'true' else ''))
    else:
        parts.append('S2 -')
    table = []
    slot = 0
    while get('table[%d].state' % slot):
        state = get('table[%d].state' % slot)
        if state == 'Empty':
            table.append('-')
        else:
            short = {'Parked': 'park', 'Queued': 'q', 'Port': 'S3', 'AtL2': 'L2', 'Answered': 'ans',
                     'Held': 'held', 'Buffered': 'buf', 'WaitR1': 'R1'}[state]
            extra = ''
            if state in ('Parked', 'Buffered') or get('table[%d].matched' % slot) == 'true':
                extra += '@t' + (get('table[%d].tag' % slot) or '?')
            if get('table[%d].between' % slot) == 'true':
                extra += '~'
            if get('table[%d].data' % slot) == 'true':
                extra += '+d'
            table.append('%s:%s%s' % (get('table[%d].line' % slot), short, extra))
        slot += 1
    parts.append('T ' + ' '.join(table))
    msg = ' '.join(('rd' if get('msg[%d].kind' % i) == 'MsgRead' else 'resp') + get('msg[%d].line' % i)
                   for i in range(count('msg_count')))
    if get('sr_pending') == 'true':
        msg = ('[resp%s] ' % get('sr_line') + msg).strip()
    data = ' '.join(('cb' if get('data[%d].kind' % i) == 'DataCopyBack' else 'rdata') + get('data[%d].line' % i)
                    + ('' if get('data[%d].complete' % i) == 'true' else '~')
                    for i in range(count('data_count')))
    parts.append('M ' + (msg or '-'))
    parts.append('D ' + (data or '-'))
    l2 = []
    line = 0
    while get('l2[%d].state' % line):
        l2.append('%d:%s%s' % (line, get('l2[%d].state' % line),
                               'r' if get('l2[%d].reading' % line) == 'true' else ''))
        line += 1
    parts.append('L2 ' + ' '.join(l2))
    return ' | '.join(parts)


def render_inputs(head, state):
    values = dict(re.findall(r'(\w+): (\w+)', head))
    tags = len([key for key in state if re.match(r'p\.entry\[\d+\]\.state$', key)])
    words = []
    request = int(values.get('request', 0))
    if request:
        words.append('offer %s%d' % (['RS', 'RU', 'CB'][(request - 1) % 3], (request - 1) // 3))
    stall = int(values.get('stall', 0))
    if stall:
        words.append(['', 'snp-stall', 'rdat-stall', 'wdat-late'][stall])
    if values.get('answer_now') == 'true':
        words.append('L2 answers')
    take = int(values.get('home_take', 0))
    if take:
        words.append('link takes ' + ['', 'msg', 'data'][take])
    home = int(values.get('home', 0))
    if home:
        if home <= 3 * tags:
            kind = ['beat0', 'beat1', 'ack'][(home - 1) // tags]
            words.append('home %s.t%d' % (kind, (home - 1) % tags))
        else:
            index = home - 1 - 3 * tags
            words.append('home snp%d%s' % (index // 2, 'i' if index % 2 else 's'))
    if values.get('burst') == 'true':
        words.append('+ack')
    return ', '.join(words) or 'idle'


def main():
    if len(sys.argv) < 3:
        sys.exit('usage: condense.py message|pipeline|built LOG [ERROR-TEXT]')
    kind, log = sys.argv[1], sys.argv[2]
    match = sys.argv[3] if len(sys.argv) > 3 else ''
    message, steps = steps_of(open(log).read(), match)
    if not message:
        sys.exit('no counterexample in %s' % log)
    print(message)
    state = {}
    cycle = 0
    for head, fields in steps:
        state.update(fields)
        if head.startswith('Startstate'):
            continue
        if kind in ('pipeline', 'built') and head.startswith('Rule "cycle"'):
            cycle += 1
            render = render_built if kind == 'built' else render_cycle
            print('%3d  %-44s %s' % (cycle, render_inputs(head, state), render(state)))
        else:
            print('     ' + rule_line(head))


if __name__ == '__main__':
    main()
